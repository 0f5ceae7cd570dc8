// Configuration registers on the APB clock and their copy in the core domain
// A write is carried to the core by a four-phase handshake: the APB side loads a snapshot of both registers and
// raises req, the core captures the snapshot and raises ack, then req and ack fall in turn. The write completes once
// the APB side has seen ack. The APB side also starts a transfer by itself whenever the core is out of reset but
// holds no configuration, which refreshes the core copy after every core reset.
module bsu_apb (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_rst_n,
  output logic        config_loaded,
  output logic [5:0]  cfg_narrow_step,
  output logic [15:0] cfg_hash_seed
);

  localparam logic [31:0] ID_VALUE = 32'h4253_5501;
  localparam logic [5:0]  NARROW_STEP_RESET = 6'd4;
  localparam logic [15:0] HASH_SEED_RESET = 16'd0;
  localparam logic [9:0]  ADDRESS_ID = 10'd0;
  localparam logic [9:0]  ADDRESS_NARROW_STEP = 10'd1;
  localparam logic [9:0]  ADDRESS_HASH_SEED = 10'd2;
  localparam logic [9:0]  ADDRESS_STATUS = 10'd3;

  logic        core_running;
  logic        ack_seen;
  logic        loaded_seen;

  logic [5:0]  narrow_step;
  logic [15:0] hash_seed;
  logic [5:0]  transfer_narrow_step;
  logic [15:0] transfer_hash_seed;
  logic        req;
  logic        ack;
  logic        req_seen;

  logic        access;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic [5:0]  new_narrow_step;
  logic [15:0] new_hash_seed;

  logic        write_waiting;
  logic        write_started;
  logic        start_allowed;
  logic        write_start;
  logic        transfer_start;
  logic        transfer_done;

  logic        answered;
  logic        ready;
  logic        error;

  // Core state seen from the APB side
  bsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  bsu_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Reset to "loaded" so that an APB reset alone does not start a transfer
  bsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_loaded_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (config_loaded),
    .q     (loaded_seen)
  );

  // Address decode
  assign access = apb_psel && apb_penable;
  assign mapped = apb_paddr[11:4] == 8'd0;
  assign writable = apb_paddr[11:2] == ADDRESS_NARROW_STEP || apb_paddr[11:2] == ADDRESS_HASH_SEED;

  always_comb begin
    case (apb_paddr[11:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_NARROW_STEP: read_value = {26'd0, narrow_step};
      ADDRESS_HASH_SEED: read_value = {16'd0, hash_seed};
      ADDRESS_STATUS: read_value = {30'd0, req || ack_seen, !core_running};
      default: read_value = '0;
    endcase
  end

  assign new_narrow_step = apb_paddr[11:2] == ADDRESS_NARROW_STEP ? apb_pwdata[5:0] : narrow_step;
  assign new_hash_seed = apb_paddr[11:2] == ADDRESS_HASH_SEED ? apb_pwdata[15:0] : hash_seed;

  // Transfer control
  assign start_allowed = core_running && !req && !ack_seen;
  assign write_start = write_waiting && !write_started && start_allowed;
  assign transfer_start = write_start || (start_allowed && !loaded_seen);
  assign transfer_done = req && ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      req <= 1'b0;
    end else if (!core_running) begin
      req <= 1'b0;
    end else if (transfer_start) begin
      req <= 1'b1;
    end else if (transfer_done) begin
      req <= 1'b0;
    end
  end

  // The snapshot has no reset, so an APB reset during a transfer cannot change what the core captures
  always_ff @(posedge apb_clk) begin
    if (transfer_start) begin
      transfer_narrow_step <= write_start ? new_narrow_step : narrow_step;
      transfer_hash_seed <= write_start ? new_hash_seed : hash_seed;
    end
  end

  // Registers
  // A write caught waiting by a core reset still takes effect, so that the refresh after the reset carries it.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      narrow_step <= NARROW_STEP_RESET;
      hash_seed <= HASH_SEED_RESET;
    end else if (write_start || (write_waiting && !write_started && !core_running)) begin
      narrow_step <= new_narrow_step;
      hash_seed <= new_hash_seed;
    end
  end

  // Responses
  // A transfer is normally answered in its setup phase. One whose setup phase fell in the last cycles of an APB
  // reset is answered in its access phase instead, with one wait state.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      answered <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      apb_prdata <= '0;
      write_waiting <= 1'b0;
      write_started <= 1'b0;
    end else if (access && ready) begin
      answered <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else if (apb_psel && !answered) begin
      answered <= 1'b1;
      if (!mapped || (!core_running && (apb_pwrite || writable))) begin
        ready <= 1'b1;
        error <= 1'b1;
        apb_prdata <= '0;
      end else if (!apb_pwrite) begin
        ready <= 1'b1;
        apb_prdata <= read_value;
      end else if (writable) begin
        write_waiting <= 1'b1;
        apb_prdata <= '0;
      end else begin
        ready <= 1'b1;
        apb_prdata <= '0;
      end
    end else if (write_waiting) begin
      if (!core_running) begin
        ready <= 1'b1;
        error <= 1'b1;
        write_waiting <= 1'b0;
        write_started <= 1'b0;
      end else if (write_start) begin
        write_started <= 1'b1;
      end else if (write_started && transfer_done) begin
        ready <= 1'b1;
        write_waiting <= 1'b0;
        write_started <= 1'b0;
      end
    end
  end

  // pready must be low for the whole APB reset, including the part of a cycle before the next edge
  assign apb_pready = ready && apb_reset_n;
  assign apb_pslverr = error;

  // Core side of the handshake
  bsu_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack <= 1'b0;
      config_loaded <= 1'b0;
      cfg_narrow_step <= NARROW_STEP_RESET;
      cfg_hash_seed <= HASH_SEED_RESET;
    end else if (req_seen && !ack) begin
      ack <= 1'b1;
      config_loaded <= 1'b1;
      cfg_narrow_step <= transfer_narrow_step;
      cfg_hash_seed <= transfer_hash_seed;
    end else if (!req_seen && ack) begin
      ack <= 1'b0;
    end
  end

endmodule
