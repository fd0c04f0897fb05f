module pbuf_bank (clk,
    wr_valid,
    rd_valid);
 input clk;
 input wr_valid;
 output rd_valid;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire \u_array.rdata[0] ;

 SDFHx1_ASAP7_75t_L \u_write.valid$_DFF_P_  (.CLK(clk),
    .D(wr_valid),
    .SE(n8),
    .SI(n7),
    .QN(n1));
 SDFHx1_ASAP7_75t_L \u_read.valid$_DFF_P_  (.CLK(clk),
    .D(n6),
    .SE(n8),
    .SI(n1),
    .QN(n7));
 BUFx2_ASAP7_75t_L _10_ (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_R _11_ (.A(n2),
    .Y(n3));
 NAND2x1_ASAP7_75t_R _12_ (.A(n3),
    .B(n2),
    .Y(n4));
 OA21x2_ASAP7_75t_R _13_ (.A1(n4),
    .A2(n3),
    .B(n2),
    .Y(n5));
 AOI21x1_ASAP7_75t_R _14_ (.A1(n5),
    .A2(n4),
    .B(\u_array.rdata[0] ),
    .Y(n6));
 INVx1_ASAP7_75t_R _15_ (.A(n7),
    .Y(rd_valid));
 TIELOx1_ASAP7_75t_R _16_ (.L(n8));
 AO21x1_ASAP7_75t_SL _17_ (.A1(n5),
    .A2(n6),
    .B(n4),
    .Y());
 fakeram_256x64 \u_array.g_row[0].g_slice[0].u_mem.u_macro  (.clk(clk),
    .we_in(n2),
    .ce_in(n3),
    .addr_in({n4,
    n5,
    n6}),
    .rd_out({\u_array.rdata[0] }));
endmodule
