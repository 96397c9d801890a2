First clock tree of the repaired placement
==========================================

``make -f flow/flow.mk cts`` on the placement of ``place_repair.rst`` (HEAD c396a43,
4 cores, in a work folder of its own under ``build/``) built the trees, re-read the SDC and repaired at both
corners in the flow's own view, where ``scan_en`` and ``test_mode`` are free. It
then stopped in the legalization that follows the repair.

.. code-block:: text

   [INFO RSZ-0046] Found 2679 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1578 hold buffers.
   final | 4 | 393 | 32 | 0 | 0 | +0.2% | -1.170 | -53.8 | -494.1 | 1609 | _217041_/SCE
   [INFO DPL-0034] Detailed placement failed on the following 23 instances:
   [INFO DPL-0035]  u_corr.acc_bank_q.host_rdata\[25\]$_DFFE_PN0P_
   [ERROR DPL-0036] Detailed placement failed.

The 23 cells that found no site are registers and hold buffers at the accumulator
pair's pins: its channel holds the capture, skid and host registers, and since
888b51f also the two stages of the correlator's accumulate. The setup repair in
the flow's view still chases the scan-enable fan-out (``SCE`` pins, -1.17 ns), as at
placement before the functional repair was added.

Next: repair after the tree in functional mode as at placement, with the shift
paths repaired for hold only, and room in the accumulator channel (the write-data
and low-half registers need not sit at the pins, or the pair's channel widens).
The SRAM clocks are still not advanced, so most of the 1,578 hold buffers sit on
the macro inputs.
