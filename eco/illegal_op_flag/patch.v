// gate patch of release 1.4, in the base's spare kinds
// Taps are found in the base by query: "register R" is R's output net, through
// buffers, where its loads stand nearest the patch cell; "leaf R" is a leaf of
// the tree that R drives, of R's polarity; "net N" names a decode that the base
// already holds. A "cut" pin is taken off its net: the input is the net it was
// on, and the output drives the pin.
module illegal_op_flag (
  (* tap = "register u_port0.illegal_event" *) input illegal_event_n0,
  (* tap = "register u_port1.illegal_event" *) input illegal_event_n1,
  (* tap = "register u_port2.illegal_event" *) input illegal_event_n2,
  (* tap = "register u_port3.illegal_event" *) input illegal_event_n3,
  (* tap = "register u_axi.write_data[2]" *) input write_data_n2,
  (* tap = "register u_axi.read_word[1]" *) input read_word_n1,
  (* tap = "leaf u_clock_reset.main_reset" *) input main_reset,
  // register_write and write_word[9:8,1:0] == 1, and write_word[7:2] == 0
  (* tap = "net _04781_" *) input status_write_low,
  (* tap = "net _04707_" *) input status_write_high,
  // read_word != STATUS
  (* tap = "net _03948_" *) input status_read_n,
  // read_word[9:2] == 1 less bit 1, and read_word[9:8,0] == 0
  (* tap = "net _04513_" *) input params_read_high,
  (* tap = "net _04509_" *) input params_read_low,
  // read values of bits 2 and 8, ahead of the hold mux of s_axi_rdata
  (* cut = "_17966_/B2" *) input read_value2,
  (* cut = "_17966_/B2" *) output read_value2_new,
  (* cut = "_17999_/B2" *) input read_value8,
  (* cut = "_17999_/B2" *) output read_value8_new
);

  wire illegal_event01;
  wire illegal_event23;
  wire no_illegal_event;
  wire status_write_n;
  wire flag_clear;
  wire flag_hold;
  wire flag_hold_n;
  wire flag_next;
  wire flag_n;
  wire flag_n_late;
  wire read_value2_n;
  wire params_read_part_n;
  wire read_value8_n;

  // set by any port
  NAND2x1_ASAP7_75t_R set01 (.A(illegal_event_n0), .B(illegal_event_n1), .Y(illegal_event01));
  NAND2x1_ASAP7_75t_R set23 (.A(illegal_event_n2), .B(illegal_event_n3), .Y(illegal_event23));
  NOR2x1_ASAP7_75t_R set_any (.A(illegal_event01), .B(illegal_event23), .Y(no_illegal_event));

  // clear by a STATUS write with bit 2
  NAND2x1_ASAP7_75t_R status_write (.A(status_write_low), .B(status_write_high), .Y(status_write_n));
  NOR2x1_ASAP7_75t_R clear (.A(status_write_n), .B(write_data_n2), .Y(flag_clear));
  NOR2x1_ASAP7_75t_R hold (.A(flag_n), .B(flag_clear), .Y(flag_hold));
  INVx2_ASAP7_75t_R hold_n (.A(flag_hold), .Y(flag_hold_n));

  // set over clear, reset over both
  AOI22x1_ASAP7_75t_R next (.A1(no_illegal_event), .A2(flag_hold_n), .B1(main_reset), .B2(main_reset),
    .Y(flag_next));
  (* near = "u_axi.", register = "u_axi.illegal_op_flag" *)
  SDFHx1_ASAP7_75t_R flag (.D(flag_next), .QN(flag_n));

  // STATUS[2] into the read value
  // The flag's read path to s_axi_rdata[2] ends on axi_clk, whose tree is
  // longer than clk's, so it takes a buffer for hold at the fast corner.
  BUFx4_ASAP7_75t_R read2_late (.A(flag_n), .Y(flag_n_late));
  INVx2_ASAP7_75t_R read2_n (.A(read_value2), .Y(read_value2_n));
  OAI22x1_ASAP7_75t_R read2 (.A1(status_read_n), .A2(flag_n_late), .B1(read_value2_n), .B2(read_value2_n),
    .Y(read_value2_new));

  // PARAMS[8], the metal revision
  NAND2x1_ASAP7_75t_R params (.A(params_read_high), .B(params_read_low), .Y(params_read_part_n));
  INVx2_ASAP7_75t_R read8_n (.A(read_value8), .Y(read_value8_n));
  OAI22x1_ASAP7_75t_R read8 (.A1(params_read_part_n), .A2(read_word_n1), .B1(read_value8_n), .B2(read_value8_n),
    .Y(read_value8_new));

endmodule
