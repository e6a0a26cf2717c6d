module cancale_pair_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   head_pointer,
  output logic         head_free,
  output logic [1:0]   sequencer_index,
  input  logic [1:0]   kind,
  input  logic [143:0] payload,
  input  logic [23:0]  plan,
  input  logic [2:0]   reader_pointer,
  input  logic         reader_active,
  input  logic         pair_stall,
  input  logic         matrix_switched,
  output logic [143:0] pending_coefficients,
  output logic [65:0]  pending_offsets,
  output logic         span_load,
  output logic [1:0]   span_format,
  output logic [5:0]   span_pointer,
  output logic [1:0]   span_phase,
  output logic         span_prime,
  output logic         data_due,
  output logic         data_last,
  input  logic         data_present,
  output logic         pair_issue,
  output logic         pair_zero,
  output logic         pair_span_first,
  output logic         pair_span_last,
  output logic         pair_group_last,
  output logic         pair_matrix_switch
);

  logic        active;
  logic [14:0] pairs_left;
  logic [14:0] data_left;
  logic        first_pending;
  logic        data_pending;
  logic        data_final;
  logic        pair_final;
  logic        switch_armed;
  logic        switch_in_flight;

  // next entry: the one after the current span, or the head when idle
  logic [2:0]  reader_distance;
  logic        reader_ready;
  logic [14:0] pair_count;

  assign sequencer_index = head_pointer[1:0] + 2'(active);
  assign reader_distance = reader_pointer - head_pointer;
  assign pair_count      = payload[62:48];

  // the word reader must have passed the entry, or be reading it
  assign reader_ready = reader_distance > 3'(active)
                     || (reader_distance == 3'(active) && reader_active && kind == 2'd0);

  // pair issue
  logic span_done;

  // counter compares are kept in flops to keep them off the alignment loop
  assign data_due   = data_pending;
  assign data_last  = data_final;
  assign pair_issue = active && !pair_stall && (data_due ? data_present : 1'b1);
  assign pair_zero  = !data_due;
  assign span_done  = pair_issue && pair_final;

  assign pair_span_first    = first_pending && data_due;
  assign pair_span_last     = data_due && data_last;
  assign pair_group_last    = pair_final;
  assign pair_matrix_switch = switch_armed;

  // entry start
  // a matrix message waits while a marked pair has not yet reached the matrix
  logic pick_span;
  logic take_matrix;

  assign pick_span   = reader_ready && kind == 2'd0;
  assign take_matrix = !active && reader_ready && kind != 2'd0 && !switch_in_flight;
  assign span_load   = (!active || span_done) && pick_span && pair_count != 15'd0;
  assign head_free   = span_done || take_matrix || (!active && pick_span && pair_count == 15'd0);

  assign span_format  = payload[64:63];
  assign span_pointer = plan[8:3];
  assign span_phase   = plan[2:1];
  assign span_prime   = plan[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      pairs_left       <= '0;
      data_left        <= '0;
      data_pending     <= 1'b0;
      data_final       <= 1'b0;
      pair_final       <= 1'b0;
      first_pending    <= 1'b0;
      switch_armed     <= 1'b0;
      switch_in_flight <= 1'b0;
    end else begin
      if (pair_issue) begin
        pairs_left <= pairs_left - 15'd1;
        pair_final <= pairs_left == 15'd2;
        if (data_due) begin
          data_left     <= data_left - 15'd1;
          data_pending  <= data_left != 15'd1;
          data_final    <= data_left == 15'd2;
          first_pending <= 1'b0;
        end
      end
      if (span_done) begin
        active <= 1'b0;
      end
      if (span_load) begin
        active        <= 1'b1;
        pairs_left    <= pair_count;
        pair_final    <= pair_count == 15'd1;
        data_left     <= plan[23:9];
        data_pending  <= plan[23:9] != 15'd0;
        data_final    <= plan[23:9] == 15'd1;
        first_pending <= 1'b1;
      end

      // matrix switch marking: only a matrix message arms the switch, and an
      // entry of kind 3 is taken from the queue without effect
      if (take_matrix && kind != 2'd3) begin
        switch_armed <= 1'b1;
      end else if (pair_issue) begin
        switch_armed <= 1'b0;
      end
      if (pair_issue && switch_armed) begin
        switch_in_flight <= 1'b1;
      end else if (matrix_switched) begin
        switch_in_flight <= 1'b0;
      end
    end
  end

  // pending matrix set
  logic coefficient_clk;
  logic offset_clk;

  cancale_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (take_matrix && kind == 2'd1),
    .test_enable (test_mode),
    .gated_clk   (coefficient_clk)
  );

  cancale_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (take_matrix && kind == 2'd2),
    .test_enable (test_mode),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    pending_coefficients <= payload;
  end

  always_ff @(posedge offset_clk) begin
    pending_offsets <= payload[65:0];
  end

endmodule
