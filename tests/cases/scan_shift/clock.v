// Chain 3 runs on host_clk and chain 4 on the falling edge of core_clk
module pimc (core_clk,
    core_rst_n,
    host_clk,
    host_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input host_clk;
 input host_rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire core_tree;
 wire core_gated;
 wire core_falling;
 wire host_tree;
 wire tie_lo;
 wire tie_hi;
 wire \u_core_reset.stage[0] ;
 wire \u_core_reset.stage[1] ;
 wire \core_register ;
 wire \u_core_reset.stage_held ;
 wire \u_host_reset.stage[0] ;
 wire \u_host_reset.stage[1] ;
 wire \host_register ;
 wire \u_host_reset.stage_held ;
 wire chain1_q;
 wire chain2_q;
 wire chain3_q;
 wire chain4_q;
 wire chain5_q;
 wire chain6_q;
 wire hold_net;

 sg13g2_tielo tie_low (.L_LO(tie_lo));
 sg13g2_tiehi tie_high (.L_HI(tie_hi));
 sg13g2_buf_8 core_root (.A(core_clk),
    .X(core_tree));
 sg13g2_buf_8 host_root (.A(host_clk),
    .X(host_tree));
 sg13g2_inv_2 core_invert (.A(core_tree),
    .Y(core_falling));
 sg13g2_slgcp_1 core_gate (.GCLK(core_gated),
    .GATE(tie_lo),
    .CLK(core_tree),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core_reset.stage[0]$_DFF_PN0_   (.Q(\u_core_reset.stage[0] ),
    .CLK(core_tree),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core_reset.stage[1]$_DFF_PN0_   (.Q(\u_core_reset.stage[1] ),
    .CLK(core_tree),
    .RESET_B(core_rst_n),
    .SCD(\u_core_reset.stage[0] ),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \core_register$_DFF_P_   (.Q(\core_register ),
    .CLK(core_tree),
    .RESET_B(tie_hi),
    .SCD(\u_core_reset.stage[1] ),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core_reset.stage_held$_DFF_P_   (.Q(\u_core_reset.stage_held ),
    .CLK(core_tree),
    .RESET_B(tie_hi),
    .SCD(\core_register ),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_host_reset.stage[0]$_DFF_PN0_   (.Q(\u_host_reset.stage[0] ),
    .CLK(host_tree),
    .RESET_B(host_rst_n),
    .SCD(scan_in[7]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_host_reset.stage[1]$_DFF_PN0_   (.Q(\u_host_reset.stage[1] ),
    .CLK(host_tree),
    .RESET_B(host_rst_n),
    .SCD(\u_host_reset.stage[0] ),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \host_register$_DFF_P_   (.Q(\host_register ),
    .CLK(host_tree),
    .RESET_B(tie_hi),
    .SCD(\u_host_reset.stage[1] ),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_host_reset.stage_held$_DFF_P_   (.Q(\u_host_reset.stage_held ),
    .CLK(host_tree),
    .RESET_B(tie_hi),
    .SCD(\host_register ),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_region.chain1_reg$_DFF_PN0_   (.Q(chain1_q),
    .CLK(core_gated),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_region.chain2_reg$_DFF_PN0_   (.Q(chain2_q),
    .CLK(core_gated),
    .RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_region.chain3_reg$_DFF_PN0_   (.Q(chain3_q),
    .CLK(host_tree),
    .RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_region.chain4_reg$_DFF_PN0_   (.Q(chain4_q),
    .CLK(core_falling),
    .RESET_B(core_rst_n),
    .SCD(scan_in[4]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_region.chain5_reg$_DFF_PN0_   (.Q(chain5_q),
    .CLK(core_gated),
    .RESET_B(core_rst_n),
    .SCD(scan_in[5]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_region.chain6_reg$_DFF_PN0_   (.Q(chain6_q),
    .CLK(core_gated),
    .RESET_B(core_rst_n),
    .SCD(scan_in[6]),
    .D(tie_lo),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold_buffer (.A(\u_core_reset.stage_held ),
    .X(hold_net));
 sg13g2_buf_1 output0 (.A(hold_net),
    .X(scan_out[0]));
 sg13g2_buf_1 output1 (.A(chain1_q),
    .X(scan_out[1]));
 sg13g2_buf_1 output2 (.A(chain2_q),
    .X(scan_out[2]));
 sg13g2_buf_1 output3 (.A(chain3_q),
    .X(scan_out[3]));
 sg13g2_buf_1 output4 (.A(chain4_q),
    .X(scan_out[4]));
 sg13g2_buf_1 output5 (.A(chain5_q),
    .X(scan_out[5]));
 sg13g2_buf_1 output6 (.A(chain6_q),
    .X(scan_out[6]));
 sg13g2_buf_1 output7 (.A(\u_host_reset.stage_held ),
    .X(scan_out[7]));
endmodule
