module cancale_register_file (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             core_rst_n_pclk,
  input  logic             test_mode,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  output logic             commit_toggle,
  input  logic             commit_ack_toggle,
  input  logic             core_defaults,
  input  logic             core_group_error,

  output wire  [3:0][1:0]  surface_format,
  output wire  [3:0]       surface_layout,
  output wire  [3:0][41:0] surface_base0,
  output wire  [3:0][41:0] surface_base1,
  output wire  [3:0][15:0] surface_pitch,
  output wire  [8:0][15:0] matrix_coef,
  output wire  [2:0][9:0]  in_offset,
  output wire  [2:0][11:0] out_offset
);

  // shadow and commit toggle clear one edge late
  // The core drops a commit as soon as it sees presetn low, so the shadow
  // must still be stable for a copy that it started just before.
  logic shadow_rst_n;

  always_ff @(posedge pclk) begin
    shadow_rst_n <= apb_rst_n;
  end

  // address decode
  logic       ctrl_address;
  logic       status_address;
  logic       surface_address;
  logic       coef_address;
  logic       in_offset_address;
  logic       out_offset_address;
  logic       listed_address;
  logic [1:0] surface_index;
  logic [2:0] surface_field;
  logic [3:0] coef_index;
  logic [1:0] offset_index;

  assign surface_index = apb_paddr[6:5];
  assign surface_field = apb_paddr[4:2];
  assign coef_index    = apb_paddr[5:2];
  assign offset_index  = apb_paddr[3:2];

  assign ctrl_address       = apb_paddr == 12'h000;
  assign status_address     = apb_paddr == 12'h004;
  assign surface_address    = apb_paddr[11:7] == 5'b00010 && surface_field <= 3'd5 && apb_paddr[1:0] == 2'd0;
  assign coef_address       = apb_paddr[11:6] == 6'b001000 && coef_index <= 4'd8 && apb_paddr[1:0] == 2'd0;
  assign in_offset_address  = apb_paddr[11:4] == 8'h24 && offset_index != 2'd3 && apb_paddr[1:0] == 2'd0;
  assign out_offset_address = apb_paddr[11:4] == 8'h25 && offset_index != 2'd3 && apb_paddr[1:0] == 2'd0;

  assign listed_address = ctrl_address | status_address | surface_address | coef_address | in_offset_address | out_offset_address;

  // access phases
  logic setup_phase;
  logic write_access;

  assign setup_phase  = apb_psel && !apb_penable;
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;

  // commit handshake
  wire        ack_sync;
  logic       ack_seen;
  logic       commit_busy;
  logic [1:0] settle_count;
  logic       settled;
  logic       commit_ready;
  logic       commit_request;
  wire        defaults_seen;
  wire        group_error_seen;

  cancale_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (commit_ack_toggle),
    .sync_out (ack_sync)
  );

  // the core's flags are not cleared by an APB reset, so neither is their copy
  cancale_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in ({core_group_error, core_defaults}),
    .sync_out ({group_error_seen, defaults_seen})
  );

  // ignore the acknowledge while either side is in reset and for one
  // synchroniser delay after, tracking its value without acting on it
  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !core_rst_n_pclk) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled      = settle_count == 2'd3;
  assign commit_ready = settled && !commit_busy;

  assign commit_request = write_access && ctrl_address && apb_pwdata[0] && commit_ready;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !settled) begin
      commit_busy <= 1'b0;
    end else if (commit_request) begin
      commit_busy <= 1'b1;
    end else if (ack_sync != ack_seen) begin
      commit_busy <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!shadow_rst_n) begin
      commit_toggle <= 1'b0;
    end else if (commit_request) begin
      commit_toggle <= !commit_toggle;
    end
  end

  // bus response, registered in the setup phase
  // A CTRL write holds apb_pready low from its setup phase on while the core
  // is in reset or settling, or a commit is busy.
  logic [31:0] read_value;
  logic        pready_registered;
  logic        ctrl_write_open;

  // pready stays low until the reset synchroniser releases, so an access
  // started in the first cycle after presetn rises waits instead of being lost
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready_registered <= 1'b0;
      apb_pslverr       <= 1'b0;
      apb_prdata        <= 32'd0;
    end else begin
      pready_registered <= !(apb_psel && apb_pwrite && ctrl_address && !commit_ready);
      if (setup_phase || (apb_psel && !apb_pready)) begin
        apb_pslverr <= !listed_address;
        apb_prdata  <= read_value;
      end
    end
  end

  // A CTRL write is open from its setup edge until the edge that completes
  // it. The core reset's synchroniser output falls as rst_n falls, so an
  // open CTRL write sees pready fall with it, in the access phase too.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ctrl_write_open <= 1'b0;
    end else begin
      ctrl_write_open <= apb_psel && apb_pwrite && ctrl_address && !(apb_penable && apb_pready);
    end
  end

  assign apb_pready = pready_registered && !(ctrl_write_open && !core_rst_n_pclk);

  // shadow registers
  for (genvar s = 0; s < 4; s++) begin : gen_surface
    wire [5:0] field_write;

    for (genvar f = 0; f < 6; f++) begin : gen_field_write
      assign field_write[f] = write_access && surface_address && surface_index == s && surface_field == f;
    end

    cancale_setting_register #(
      .WIDTH (3)
    ) u_format (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (field_write[0]),
      .d         ({apb_pwdata[4], apb_pwdata[1:0]}),
      .q         ({surface_layout[s], surface_format[s]})
    );

    cancale_setting_register #(
      .WIDTH (32)
    ) u_base0_low (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (field_write[1]),
      .d         (apb_pwdata),
      .q         (surface_base0[s][31:0])
    );

    cancale_setting_register #(
      .WIDTH (10)
    ) u_base0_high (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (field_write[2]),
      .d         (apb_pwdata[9:0]),
      .q         (surface_base0[s][41:32])
    );

    cancale_setting_register #(
      .WIDTH (32)
    ) u_base1_low (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (field_write[3]),
      .d         (apb_pwdata),
      .q         (surface_base1[s][31:0])
    );

    cancale_setting_register #(
      .WIDTH (10)
    ) u_base1_high (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (field_write[4]),
      .d         (apb_pwdata[9:0]),
      .q         (surface_base1[s][41:32])
    );

    cancale_setting_register #(
      .WIDTH (16)
    ) u_pitch (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (field_write[5]),
      .d         (apb_pwdata[15:0]),
      .q         (surface_pitch[s])
    );
  end

  // coefficients 0, 4 and 8 reset to 1.0
  for (genvar k = 0; k < 9; k++) begin : gen_coef
    wire load;

    assign load = write_access && coef_address && coef_index == k;

    cancale_setting_register #(
      .WIDTH       (16),
      .RESET_VALUE ((k % 4 == 0) ? 16'h1000 : 16'h0000)
    ) u_coef (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (load),
      .d         (apb_pwdata[15:0]),
      .q         (matrix_coef[k])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : gen_offset
    wire in_load;
    wire out_load;

    assign in_load  = write_access && in_offset_address && offset_index == i;
    assign out_load = write_access && out_offset_address && offset_index == i;

    cancale_setting_register #(
      .WIDTH (10)
    ) u_in_offset (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (in_load),
      .d         (apb_pwdata[9:0]),
      .q         (in_offset[i])
    );

    cancale_setting_register #(
      .WIDTH (12)
    ) u_out_offset (
      .clk       (pclk),
      .rst_n     (shadow_rst_n),
      .test_mode (test_mode),
      .load      (out_load),
      .d         (apb_pwdata[11:0]),
      .q         (out_offset[i])
    );
  end

  // read mux
  logic [41:0] read_base0;
  logic [41:0] read_base1;

  assign read_base0 = surface_base0[surface_index];
  assign read_base1 = surface_base1[surface_index];

  always_comb begin
    read_value = 32'd0;
    if (status_address) begin
      read_value = {29'd0, group_error_seen, defaults_seen, commit_busy};
    end
    if (surface_address) begin
      case (surface_field)
        3'd0:    read_value = {27'd0, surface_layout[surface_index], 2'd0, surface_format[surface_index]};
        3'd1:    read_value = read_base0[31:0];
        3'd2:    read_value = {22'd0, read_base0[41:32]};
        3'd3:    read_value = read_base1[31:0];
        3'd4:    read_value = {22'd0, read_base1[41:32]};
        default: read_value = {16'd0, surface_pitch[surface_index]};
      endcase
    end
    if (coef_address) begin
      read_value = {16'd0, matrix_coef[coef_index]};
    end
    if (in_offset_address) begin
      read_value = {22'd0, in_offset[offset_index]};
    end
    if (out_offset_address) begin
      read_value = {20'd0, out_offset[offset_index]};
    end
  end

endmodule
