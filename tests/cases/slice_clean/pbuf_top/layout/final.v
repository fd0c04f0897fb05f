module pbuf_top (clk,
    in_valid,
    in_ready);
 input clk;
 input in_valid;
 output in_ready;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire [3:0] bank_valid;

 DFFHQNx1_ASAP7_75t_L \u_writer.ready$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(n1));
 SDFHx1_ASAP7_75t_L \u_writer.valid$_DFF_P_  (.CLK(clk),
    .D(in_valid),
    .SE(n5),
    .SI(n1),
    .QN(n2));
 INVx1_ASAP7_75t_R _100_ (.A(n1),
    .Y(in_ready));
 BUFx2_ASAP7_75t_R _101_ (.A(n2),
    .Y(n3));
 NOR2x1_ASAP7_75t_R _102_ (.A(n3),
    .B(n1),
    .Y(n4));
 AND2x2_ASAP7_75t_R _103_ (.A(n4),
    .B(n3),
    .Y(bank_valid[0]));
 TIELOx1_ASAP7_75t_R _104_ (.L(n5));
 OR4x1_ASAP7_75t_SL _105_ (.A(bank_valid[0]),
    .B(bank_valid[1]),
    .C(bank_valid[2]),
    .D(bank_valid[3]),
    .Y());
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
 DECAPx1_ASAP7_75t_SL DECAP_1 ();
 fakeram7_256x32 \u_page_table.g_macro[0].u_mem.u_macro  (.clk(clk),
    .we_in(n4));
 pbuf_bank u_bank0 (.clk(clk),
    .wr_valid(n3),
    .rd_valid(bank_valid[0]));
 pbuf_bank u_bank1 (.clk(clk),
    .wr_valid(n3),
    .rd_valid(bank_valid[1]));
 pbuf_bank u_bank2 (.clk(clk),
    .wr_valid(n3),
    .rd_valid(bank_valid[2]));
 pbuf_bank u_bank3 (.clk(clk),
    .wr_valid(n3),
    .rd_valid(bank_valid[3]));
endmodule
