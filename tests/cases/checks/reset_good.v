// ============================================================================
// reset_good.v   Control outputs held low by their domain resets
// ============================================================================

module bbrx (clk_1056, clk_528, clk_66, clk_apb, clk_scan, rst_core_n, rst_dec_n, rst_afe_n, rst_apb_n, afe_sample, afe_band, afe_gain, dec_data, dec_valid, dec_last, dec_error, dec_ready, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_mode, scan_en, scan_in, scan_out);
  input clk_1056;
  input clk_528;
  input clk_66;
  input clk_apb;
  input clk_scan;
  input rst_core_n;
  input rst_dec_n;
  input rst_afe_n;
  input rst_apb_n;
  input [511:0] afe_sample;
  output [1:0] afe_band;
  output [23:0] afe_gain;
  output [63:0] dec_data;
  output dec_valid;
  output dec_last;
  output dec_error;
  input dec_ready;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_mode;
  input scan_en;
  input [51:0] scan_in;
  output [51:0] scan_out;
  wire tie_low;
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_0 (.Y(dec_data[0]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_1 (.Y(dec_data[1]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_2 (.Y(dec_data[2]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_3 (.Y(dec_data[3]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_4 (.Y(dec_data[4]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_5 (.Y(dec_data[5]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_6 (.Y(dec_data[6]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_7 (.Y(dec_data[7]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_8 (.Y(dec_data[8]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_9 (.Y(dec_data[9]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_10 (.Y(dec_data[10]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_11 (.Y(dec_data[11]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_12 (.Y(dec_data[12]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_13 (.Y(dec_data[13]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_14 (.Y(dec_data[14]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_15 (.Y(dec_data[15]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_16 (.Y(dec_data[16]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_17 (.Y(dec_data[17]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_18 (.Y(dec_data[18]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_19 (.Y(dec_data[19]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_20 (.Y(dec_data[20]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_21 (.Y(dec_data[21]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_22 (.Y(dec_data[22]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_23 (.Y(dec_data[23]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_24 (.Y(dec_data[24]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_25 (.Y(dec_data[25]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_26 (.Y(dec_data[26]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_27 (.Y(dec_data[27]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_28 (.Y(dec_data[28]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_29 (.Y(dec_data[29]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_30 (.Y(dec_data[30]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_31 (.Y(dec_data[31]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_32 (.Y(dec_data[32]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_33 (.Y(dec_data[33]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_34 (.Y(dec_data[34]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_35 (.Y(dec_data[35]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_36 (.Y(dec_data[36]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_37 (.Y(dec_data[37]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_38 (.Y(dec_data[38]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_39 (.Y(dec_data[39]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_40 (.Y(dec_data[40]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_41 (.Y(dec_data[41]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_42 (.Y(dec_data[42]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_43 (.Y(dec_data[43]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_44 (.Y(dec_data[44]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_45 (.Y(dec_data[45]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_46 (.Y(dec_data[46]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_47 (.Y(dec_data[47]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_48 (.Y(dec_data[48]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_49 (.Y(dec_data[49]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_50 (.Y(dec_data[50]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_51 (.Y(dec_data[51]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_52 (.Y(dec_data[52]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_53 (.Y(dec_data[53]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_54 (.Y(dec_data[54]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_55 (.Y(dec_data[55]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_56 (.Y(dec_data[56]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_57 (.Y(dec_data[57]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_58 (.Y(dec_data[58]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_59 (.Y(dec_data[59]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_60 (.Y(dec_data[60]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_61 (.Y(dec_data[61]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_62 (.Y(dec_data[62]), .A(tie_low));
  BUFx2_ASAP7_75t_R dec_data_tie_63 (.Y(dec_data[63]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_0 (.Y(apb_prdata[0]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_1 (.Y(apb_prdata[1]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_2 (.Y(apb_prdata[2]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_3 (.Y(apb_prdata[3]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_4 (.Y(apb_prdata[4]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_5 (.Y(apb_prdata[5]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_6 (.Y(apb_prdata[6]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_7 (.Y(apb_prdata[7]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_8 (.Y(apb_prdata[8]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_9 (.Y(apb_prdata[9]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_10 (.Y(apb_prdata[10]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_11 (.Y(apb_prdata[11]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_12 (.Y(apb_prdata[12]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_13 (.Y(apb_prdata[13]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_14 (.Y(apb_prdata[14]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_15 (.Y(apb_prdata[15]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_16 (.Y(apb_prdata[16]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_17 (.Y(apb_prdata[17]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_18 (.Y(apb_prdata[18]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_19 (.Y(apb_prdata[19]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_20 (.Y(apb_prdata[20]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_21 (.Y(apb_prdata[21]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_22 (.Y(apb_prdata[22]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_23 (.Y(apb_prdata[23]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_24 (.Y(apb_prdata[24]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_25 (.Y(apb_prdata[25]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_26 (.Y(apb_prdata[26]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_27 (.Y(apb_prdata[27]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_28 (.Y(apb_prdata[28]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_29 (.Y(apb_prdata[29]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_30 (.Y(apb_prdata[30]), .A(tie_low));
  BUFx2_ASAP7_75t_R apb_prdata_tie_31 (.Y(apb_prdata[31]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_0 (.Y(scan_out[0]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_1 (.Y(scan_out[1]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_2 (.Y(scan_out[2]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_3 (.Y(scan_out[3]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_4 (.Y(scan_out[4]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_5 (.Y(scan_out[5]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_6 (.Y(scan_out[6]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_7 (.Y(scan_out[7]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_8 (.Y(scan_out[8]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_9 (.Y(scan_out[9]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_10 (.Y(scan_out[10]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_11 (.Y(scan_out[11]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_12 (.Y(scan_out[12]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_13 (.Y(scan_out[13]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_14 (.Y(scan_out[14]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_15 (.Y(scan_out[15]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_16 (.Y(scan_out[16]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_17 (.Y(scan_out[17]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_18 (.Y(scan_out[18]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_19 (.Y(scan_out[19]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_20 (.Y(scan_out[20]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_21 (.Y(scan_out[21]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_22 (.Y(scan_out[22]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_23 (.Y(scan_out[23]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_24 (.Y(scan_out[24]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_25 (.Y(scan_out[25]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_26 (.Y(scan_out[26]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_27 (.Y(scan_out[27]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_28 (.Y(scan_out[28]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_29 (.Y(scan_out[29]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_30 (.Y(scan_out[30]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_31 (.Y(scan_out[31]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_32 (.Y(scan_out[32]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_33 (.Y(scan_out[33]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_34 (.Y(scan_out[34]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_35 (.Y(scan_out[35]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_36 (.Y(scan_out[36]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_37 (.Y(scan_out[37]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_38 (.Y(scan_out[38]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_39 (.Y(scan_out[39]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_40 (.Y(scan_out[40]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_41 (.Y(scan_out[41]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_42 (.Y(scan_out[42]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_43 (.Y(scan_out[43]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_44 (.Y(scan_out[44]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_45 (.Y(scan_out[45]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_46 (.Y(scan_out[46]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_47 (.Y(scan_out[47]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_48 (.Y(scan_out[48]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_49 (.Y(scan_out[49]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_50 (.Y(scan_out[50]), .A(tie_low));
  BUFx2_ASAP7_75t_R scan_out_tie_51 (.Y(scan_out[51]), .A(tie_low));
  wire dec_reset_set, dec_stage1_n, dec_stage1, dec_run;
  INVx1_ASAP7_75t_R dec_reset_invert (.Y(dec_reset_set), .A(rst_dec_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_dec.stage1_q  (.QN(dec_stage1_n), .CLK(clk_1056), .D(dec_reset_set));
  INVx1_ASAP7_75t_R dec_stage1_invert (.Y(dec_stage1), .A(dec_stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_dec.stage2_q  (.QN(dec_run), .CLK(clk_1056), .D(dec_stage1));
  wire apb_reset_set, apb_stage1_n, apb_stage1, apb_run;
  INVx1_ASAP7_75t_R apb_reset_invert (.Y(apb_reset_set), .A(rst_apb_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_apb.stage1_q  (.QN(apb_stage1_n), .CLK(clk_apb), .D(apb_reset_set));
  INVx1_ASAP7_75t_R apb_stage1_invert (.Y(apb_stage1), .A(apb_stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_apb.stage2_q  (.QN(apb_run), .CLK(clk_apb), .D(apb_stage1));
  wire afe_reset_set, afe_stage1_n, afe_stage1, afe_run;
  INVx1_ASAP7_75t_R afe_reset_invert (.Y(afe_reset_set), .A(rst_afe_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_afe.stage1_q  (.QN(afe_stage1_n), .CLK(clk_66), .D(afe_reset_set));
  INVx1_ASAP7_75t_R afe_stage1_invert (.Y(afe_stage1), .A(afe_stage1_n));
  DFFHQNx1_ASAP7_75t_R \u_reset_afe.stage2_q  (.QN(afe_run), .CLK(clk_66), .D(afe_stage1));
  wire out0_n, out0_d;  // dec_valid
  AND2x2_ASAP7_75t_R out0_gate (.Y(out0_d), .A(dec_run), .B(out0_n));
  DFFHQNx1_ASAP7_75t_R \dec_valid_q  (.QN(out0_n), .CLK(clk_1056), .D(out0_d));
  INVx1_ASAP7_75t_R out0_invert (.Y(dec_valid), .A(out0_n));
  wire out1_n, out1_d;  // dec_last
  AND2x2_ASAP7_75t_R out1_gate (.Y(out1_d), .A(dec_run), .B(out1_n));
  DFFHQNx1_ASAP7_75t_R \dec_last_q  (.QN(out1_n), .CLK(clk_1056), .D(out1_d));
  INVx1_ASAP7_75t_R out1_invert (.Y(dec_last), .A(out1_n));
  wire out2_n, out2_d;  // dec_error
  AND2x2_ASAP7_75t_R out2_gate (.Y(out2_d), .A(dec_run), .B(out2_n));
  DFFHQNx1_ASAP7_75t_R \dec_error_q  (.QN(out2_n), .CLK(clk_1056), .D(out2_d));
  INVx1_ASAP7_75t_R out2_invert (.Y(dec_error), .A(out2_n));
  wire out3_n, out3_d;  // apb_pready
  AND2x2_ASAP7_75t_R out3_gate (.Y(out3_d), .A(apb_run), .B(out3_n));
  DFFHQNx1_ASAP7_75t_R \apb_pready_q  (.QN(out3_n), .CLK(clk_apb), .D(out3_d));
  INVx1_ASAP7_75t_R out3_invert (.Y(apb_pready), .A(out3_n));
  wire out4_n, out4_d;  // apb_pslverr
  AND2x2_ASAP7_75t_R out4_gate (.Y(out4_d), .A(apb_run), .B(out4_n));
  DFFHQNx1_ASAP7_75t_R \apb_pslverr_q  (.QN(out4_n), .CLK(clk_apb), .D(out4_d));
  INVx1_ASAP7_75t_R out4_invert (.Y(apb_pslverr), .A(out4_n));
  wire out5_n, out5_d;  // afe_band[0]
  AND2x2_ASAP7_75t_R out5_gate (.Y(out5_d), .A(afe_run), .B(out5_n));
  DFFHQNx1_ASAP7_75t_R \afe_band[0]_q  (.QN(out5_n), .CLK(clk_66), .D(out5_d));
  INVx1_ASAP7_75t_R out5_invert (.Y(afe_band[0]), .A(out5_n));
  wire out6_n, out6_d;  // afe_band[1]
  AND2x2_ASAP7_75t_R out6_gate (.Y(out6_d), .A(afe_run), .B(out6_n));
  DFFHQNx1_ASAP7_75t_R \afe_band[1]_q  (.QN(out6_n), .CLK(clk_66), .D(out6_d));
  INVx1_ASAP7_75t_R out6_invert (.Y(afe_band[1]), .A(out6_n));
  wire out7_n, out7_d;  // afe_gain[0]
  AND2x2_ASAP7_75t_R out7_gate (.Y(out7_d), .A(afe_run), .B(out7_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[0]_q  (.QN(out7_n), .CLK(clk_66), .D(out7_d));
  INVx1_ASAP7_75t_R out7_invert (.Y(afe_gain[0]), .A(out7_n));
  wire out8_n, out8_d;  // afe_gain[1]
  AND2x2_ASAP7_75t_R out8_gate (.Y(out8_d), .A(afe_run), .B(out8_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[1]_q  (.QN(out8_n), .CLK(clk_66), .D(out8_d));
  INVx1_ASAP7_75t_R out8_invert (.Y(afe_gain[1]), .A(out8_n));
  wire out9_n, out9_d;  // afe_gain[2]
  AND2x2_ASAP7_75t_R out9_gate (.Y(out9_d), .A(afe_run), .B(out9_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[2]_q  (.QN(out9_n), .CLK(clk_66), .D(out9_d));
  INVx1_ASAP7_75t_R out9_invert (.Y(afe_gain[2]), .A(out9_n));
  wire out10_n, out10_d;  // afe_gain[3]
  AND2x2_ASAP7_75t_R out10_gate (.Y(out10_d), .A(afe_run), .B(out10_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[3]_q  (.QN(out10_n), .CLK(clk_66), .D(out10_d));
  INVx1_ASAP7_75t_R out10_invert (.Y(afe_gain[3]), .A(out10_n));
  wire out11_n, out11_d;  // afe_gain[4]
  AND2x2_ASAP7_75t_R out11_gate (.Y(out11_d), .A(afe_run), .B(out11_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[4]_q  (.QN(out11_n), .CLK(clk_66), .D(out11_d));
  INVx1_ASAP7_75t_R out11_invert (.Y(afe_gain[4]), .A(out11_n));
  wire out12_n, out12_d;  // afe_gain[5]
  AND2x2_ASAP7_75t_R out12_gate (.Y(out12_d), .A(afe_run), .B(out12_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[5]_q  (.QN(out12_n), .CLK(clk_66), .D(out12_d));
  INVx1_ASAP7_75t_R out12_invert (.Y(afe_gain[5]), .A(out12_n));
  wire out13_n, out13_d;  // afe_gain[6]
  AND2x2_ASAP7_75t_R out13_gate (.Y(out13_d), .A(afe_run), .B(out13_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[6]_q  (.QN(out13_n), .CLK(clk_66), .D(out13_d));
  INVx1_ASAP7_75t_R out13_invert (.Y(afe_gain[6]), .A(out13_n));
  wire out14_n, out14_d;  // afe_gain[7]
  AND2x2_ASAP7_75t_R out14_gate (.Y(out14_d), .A(afe_run), .B(out14_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[7]_q  (.QN(out14_n), .CLK(clk_66), .D(out14_d));
  INVx1_ASAP7_75t_R out14_invert (.Y(afe_gain[7]), .A(out14_n));
  wire out15_n, out15_d;  // afe_gain[8]
  AND2x2_ASAP7_75t_R out15_gate (.Y(out15_d), .A(afe_run), .B(out15_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[8]_q  (.QN(out15_n), .CLK(clk_66), .D(out15_d));
  INVx1_ASAP7_75t_R out15_invert (.Y(afe_gain[8]), .A(out15_n));
  wire out16_n, out16_d;  // afe_gain[9]
  AND2x2_ASAP7_75t_R out16_gate (.Y(out16_d), .A(afe_run), .B(out16_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[9]_q  (.QN(out16_n), .CLK(clk_66), .D(out16_d));
  INVx1_ASAP7_75t_R out16_invert (.Y(afe_gain[9]), .A(out16_n));
  wire out17_n, out17_d;  // afe_gain[10]
  AND2x2_ASAP7_75t_R out17_gate (.Y(out17_d), .A(afe_run), .B(out17_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[10]_q  (.QN(out17_n), .CLK(clk_66), .D(out17_d));
  INVx1_ASAP7_75t_R out17_invert (.Y(afe_gain[10]), .A(out17_n));
  wire out18_n, out18_d;  // afe_gain[11]
  AND2x2_ASAP7_75t_R out18_gate (.Y(out18_d), .A(afe_run), .B(out18_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[11]_q  (.QN(out18_n), .CLK(clk_66), .D(out18_d));
  INVx1_ASAP7_75t_R out18_invert (.Y(afe_gain[11]), .A(out18_n));
  wire out19_n, out19_d;  // afe_gain[12]
  AND2x2_ASAP7_75t_R out19_gate (.Y(out19_d), .A(afe_run), .B(out19_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[12]_q  (.QN(out19_n), .CLK(clk_66), .D(out19_d));
  INVx1_ASAP7_75t_R out19_invert (.Y(afe_gain[12]), .A(out19_n));
  wire out20_n, out20_d;  // afe_gain[13]
  AND2x2_ASAP7_75t_R out20_gate (.Y(out20_d), .A(afe_run), .B(out20_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[13]_q  (.QN(out20_n), .CLK(clk_66), .D(out20_d));
  INVx1_ASAP7_75t_R out20_invert (.Y(afe_gain[13]), .A(out20_n));
  wire out21_n, out21_d;  // afe_gain[14]
  AND2x2_ASAP7_75t_R out21_gate (.Y(out21_d), .A(afe_run), .B(out21_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[14]_q  (.QN(out21_n), .CLK(clk_66), .D(out21_d));
  INVx1_ASAP7_75t_R out21_invert (.Y(afe_gain[14]), .A(out21_n));
  wire out22_n, out22_d;  // afe_gain[15]
  AND2x2_ASAP7_75t_R out22_gate (.Y(out22_d), .A(afe_run), .B(out22_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[15]_q  (.QN(out22_n), .CLK(clk_66), .D(out22_d));
  INVx1_ASAP7_75t_R out22_invert (.Y(afe_gain[15]), .A(out22_n));
  wire out23_n, out23_d;  // afe_gain[16]
  AND2x2_ASAP7_75t_R out23_gate (.Y(out23_d), .A(afe_run), .B(out23_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[16]_q  (.QN(out23_n), .CLK(clk_66), .D(out23_d));
  INVx1_ASAP7_75t_R out23_invert (.Y(afe_gain[16]), .A(out23_n));
  wire out24_n, out24_d;  // afe_gain[17]
  AND2x2_ASAP7_75t_R out24_gate (.Y(out24_d), .A(afe_run), .B(out24_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[17]_q  (.QN(out24_n), .CLK(clk_66), .D(out24_d));
  INVx1_ASAP7_75t_R out24_invert (.Y(afe_gain[17]), .A(out24_n));
  wire out25_n, out25_d;  // afe_gain[18]
  AND2x2_ASAP7_75t_R out25_gate (.Y(out25_d), .A(afe_run), .B(out25_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[18]_q  (.QN(out25_n), .CLK(clk_66), .D(out25_d));
  INVx1_ASAP7_75t_R out25_invert (.Y(afe_gain[18]), .A(out25_n));
  wire out26_n, out26_d;  // afe_gain[19]
  AND2x2_ASAP7_75t_R out26_gate (.Y(out26_d), .A(afe_run), .B(out26_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[19]_q  (.QN(out26_n), .CLK(clk_66), .D(out26_d));
  INVx1_ASAP7_75t_R out26_invert (.Y(afe_gain[19]), .A(out26_n));
  wire out27_n, out27_d;  // afe_gain[20]
  AND2x2_ASAP7_75t_R out27_gate (.Y(out27_d), .A(afe_run), .B(out27_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[20]_q  (.QN(out27_n), .CLK(clk_66), .D(out27_d));
  INVx1_ASAP7_75t_R out27_invert (.Y(afe_gain[20]), .A(out27_n));
  wire out28_n, out28_d;  // afe_gain[21]
  AND2x2_ASAP7_75t_R out28_gate (.Y(out28_d), .A(afe_run), .B(out28_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[21]_q  (.QN(out28_n), .CLK(clk_66), .D(out28_d));
  INVx1_ASAP7_75t_R out28_invert (.Y(afe_gain[21]), .A(out28_n));
  wire out29_n, out29_d;  // afe_gain[22]
  AND2x2_ASAP7_75t_R out29_gate (.Y(out29_d), .A(afe_run), .B(out29_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[22]_q  (.QN(out29_n), .CLK(clk_66), .D(out29_d));
  INVx1_ASAP7_75t_R out29_invert (.Y(afe_gain[22]), .A(out29_n));
  wire out30_n, out30_d;  // afe_gain[23]
  AND2x2_ASAP7_75t_R out30_gate (.Y(out30_d), .A(afe_run), .B(out30_n));
  DFFHQNx1_ASAP7_75t_R \afe_gain[23]_q  (.QN(out30_n), .CLK(clk_66), .D(out30_d));
  INVx1_ASAP7_75t_R out30_invert (.Y(afe_gain[23]), .A(out30_n));
endmodule
