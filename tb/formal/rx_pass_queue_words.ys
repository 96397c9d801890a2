# words of the pass queue for the lemmas of rx_pass_queue.sv, after memory_map
connect -nounset -set probe_pass_queue[13:0] dut.pass_queue[0]
connect -nounset -set probe_pass_queue[27:14] dut.pass_queue[1]
connect -nounset -set probe_pass_queue[41:28] dut.pass_queue[2]
connect -nounset -set probe_pass_queue[55:42] dut.pass_queue[3]
connect -nounset -set probe_pass_queue[69:56] dut.pass_queue[4]
connect -nounset -set probe_pass_queue[83:70] dut.pass_queue[5]
connect -nounset -set probe_pass_queue[97:84] dut.pass_queue[6]
connect -nounset -set probe_pass_queue[111:98] dut.pass_queue[7]
connect -nounset -set probe_pass_queue[125:112] dut.pass_queue[8]
connect -nounset -set probe_pass_queue[139:126] dut.pass_queue[9]
connect -nounset -set probe_pass_queue[153:140] dut.pass_queue[10]
connect -nounset -set probe_pass_queue[167:154] dut.pass_queue[11]
connect -nounset -set probe_pass_queue[181:168] dut.pass_queue[12]
connect -nounset -set probe_pass_queue[195:182] dut.pass_queue[13]
connect -nounset -set probe_pass_queue[209:196] dut.pass_queue[14]
connect -nounset -set probe_pass_queue[223:210] dut.pass_queue[15]
