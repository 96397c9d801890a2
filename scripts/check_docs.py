"""Fails when a reStructuredText document has a warning or an error."""

import sys

import docutils.core
import docutils.utils

failed = False
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"report_level": 2, "halt_level": 2, "warning_stream": sys.stderr},
        )
    except docutils.utils.SystemMessage as message:
        print(f"{path}: {message}")
        failed = True
if not sys.argv[1:]:
    print("no documents given")
    failed = True
sys.exit(1 if failed else 0)
