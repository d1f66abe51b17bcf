module ulfh_lane (clk_core,
    scan_en,
    dl_in,
    dl_out);
 input clk_core;
 input scan_en;
 input dl_in;
 output dl_out;

 wire _000_;
 wire _001_;
 wire _002_;

 // SRAM threshold cell
 BUFx2_ASAP7_75t_SRAM input1 (.A(dl_in),
    .Y(_000_));
 INVx1_ASAP7_75t_R _003_ (.A(_000_),
    .Y(_001_));
 SDFHx1_ASAP7_75t_L \dl_stage$_DFF_P_  (.CLK(clk_core),
    .QN(_002_),
    .D(_001_),
    .SE(scan_en),
    .SI(dl_in));
 BUFx4_ASAP7_75t_SL output1 (.A(_002_),
    .Y(dl_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
