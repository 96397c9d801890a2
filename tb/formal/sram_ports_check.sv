// Port agreement of one SRAM between the two copies of a miter

module sram_ports_check;

  (* keep *) wire        gold_access, gold_write;
  (* keep *) wire [ 7:0] gold_addr;
  (* keep *) wire [63:0] gold_wdata, gold_wmask;
  (* keep *) wire        gate_access, gate_write;
  (* keep *) wire [ 7:0] gate_addr;
  (* keep *) wire [63:0] gate_wdata, gate_wmask;

  wire gold_writes = gold_access & gold_write;
  wire gate_writes = gate_access & gate_write;
  wire gold_reads = gold_access & !gold_write;
  wire gate_reads = gate_access & !gate_write;

  always @* begin
    assert (gold_writes == gate_writes);
    if (gold_writes) assert (gold_addr == gate_addr && gold_wdata == gate_wdata && gold_wmask == gate_wmask);
    if (gold_reads && gate_reads) assert (gold_addr == gate_addr);
  end

endmodule
