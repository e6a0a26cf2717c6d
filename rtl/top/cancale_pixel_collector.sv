module cancale_pixel_collector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [7:0]      pix_valid,
  input  logic [7:0]      pix_last,
  input  logic [7:0][59:0] pix_data,
  output logic            pix_credit,

  output logic            tex_valid,
  input  logic            tex_ready,
  output wire  [479:0]    tex_data,

  output logic            group_error
);

  wire  [7:0][60:0] head;
  wire  [7:0]       filled_after_pop;
  wire  [7:0]       filled_after_hold;
  logic [1:0]       read_pointer;
  logic             popped;
  logic             pop;

  // every buffer pops at once, so they share one read pointer
  for (genvar t = 0; t < 8; t++) begin : gen_buffer
    cancale_receive_buffer u_buffer (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .push              (pix_valid[t]),
      .push_data         ({pix_last[t], pix_data[t]}),
      .popped            (popped),
      .read_pointer      (read_pointer),
      .head              (head[t]),
      .filled_after_pop  (filled_after_pop[t]),
      .filled_after_hold (filled_after_hold[t])
    );
  end

  // all eight hold a pair, for both outcomes of the last pop
  logic all_filled;
  logic all_filled_if_pop;
  logic all_filled_if_hold;

  assign all_filled = popped ? all_filled_if_pop : all_filled_if_hold;

  // tex_ready has about a third of the cycle, so it only drives the pop,
  // which loads the output register
  assign pop = all_filled && (tex_ready || !tex_valid);

  // The output register loads through an enable, not a clock gate. A gate's
  // clock leads its registers by the gated branch, and with the gate's setup
  // that took more than tex_ready's share of the cycle.
  logic [7:0][60:0] beat;
  wire  [7:0]       beat_last;

  always_ff @(posedge clk) begin
    if (pop) begin
      beat <= head;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : gen_output
    assign {beat_last[t], tex_data[60*t+59:60*t]} = beat[t];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_filled_if_pop  <= 1'b0;
      all_filled_if_hold <= 1'b0;
      read_pointer       <= 2'd0;
      tex_valid          <= 1'b0;
      popped             <= 1'b0;
      group_error        <= 1'b0;
    end else begin
      all_filled_if_pop  <= &filled_after_pop;
      all_filled_if_hold <= &filled_after_hold;
      read_pointer       <= read_pointer + 2'(pop);
      tex_valid          <= pop || (tex_valid && !tex_ready);
      popped             <= pop;
      // the group's last pair must be marked alike by all eight tiles
      if (popped && beat_last != 8'h00 && beat_last != 8'hff) begin
        group_error <= 1'b1;
      end
    end
  end

  assign pix_credit = popped;

endmodule
