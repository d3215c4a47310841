// Core end of the register ring. A read of a core register arrives as a
// toggle of request; the core latches the ring's static select and address,
// fetches the value (a status register at once, a stored path through the
// partitions' reg_ ports or the velocity path of the bank not in use),
// puts it in read_data and answers with a toggle of acknowledge. OVERRUNS
// counts capture's overrun toggles here and clears while capture is in
// reset.
module tre_register_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [2:0]  register_select,
  input  logic [4:0]  path_select,
  input  logic [9:0]  path_address,
  output logic        acknowledge,
  output logic [15:0] read_data,
  output logic        alive,
  input  logic        slow_enable,
  input  logic        hold_active,
  input  logic        replaying,
  input  logic        flush_pending,
  input  logic        bank,
  input  logic [15:0] held_window,
  input  logic [15:0] windows,
  input  logic [3:0]  slip,
  input  logic [1:0][9:0] bank_beats,
  input  logic        overrun_toggle,
  input  logic        capture_alive,
  output logic [3:0]  reg_rd,
  output logic        reg_bank,
  output logic [9:0]  reg_addr,
  output logic [1:0]  reg_track,
  input  logic [3:0]  reg_rvalid,
  input  logic [63:0] reg_rdata,
  output logic        path_read,
  output logic        path_bank,
  output logic [9:0]  path_addr,
  input  logic        path_valid,
  input  logic [31:0] path_data
);

  localparam logic [2:0] SelectStatus = 3'd1;
  localparam logic [2:0] SelectHeldWindow = 3'd2;
  localparam logic [2:0] SelectWindows = 3'd3;
  localparam logic [2:0] SelectOverruns = 3'd4;
  localparam logic [2:0] SelectSlip = 3'd5;
  localparam logic [2:0] SelectPath = 3'd6;
  localparam logic [2:0] SelectBeats = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    PARTITION,
    VELOCITY
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        slow_seen;
  logic [2:0]  select;
  logic [4:0]  track;
  logic [9:0]  address;
  logic [3:0]  returned_valid;
  logic [15:0] returned_data [4];
  logic [15:0] status_value;
  logic [2:0]  settle;
  logic        toggle_seen;
  logic        toggle_delayed;
  logic        toggle_last;
  logic        capture_up;
  logic [15:0] overruns;

  // Crossings in
  tre_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  tre_sync u_slow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (slow_enable),
    .q    (slow_seen)
  );

  tre_sync u_overrun_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overrun_toggle),
    .q    (toggle_seen)
  );

  tre_sync u_capture_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (capture_alive),
    .q    (capture_up)
  );

  // Overrun count
  // A capture reset drops the toggle and alive together. The toggle is
  // delayed one cycle more than alive, so its reset edge is never counted,
  // and settle skips the edge that the synchronizer shows after a core
  // reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
      alive <= 1'b0;
      toggle_delayed <= 1'b0;
      toggle_last <= 1'b0;
      overruns <= 16'd0;
    end else begin
      alive <= 1'b1;
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      toggle_delayed <= toggle_seen;
      toggle_last <= toggle_delayed;
      if (!capture_up) begin
        overruns <= 16'd0;
      end else if (settle == 3'd7 && toggle_delayed != toggle_last && overruns != 16'hFFFF) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // Status values
  always_comb begin
    case (select)
      SelectStatus: status_value = {12'd0, flush_pending, replaying, hold_active, slow_seen};
      SelectHeldWindow: status_value = held_window;
      SelectWindows: status_value = windows;
      SelectOverruns: status_value = overruns;
      SelectSlip: status_value = {{12{slip[3]}}, slip};
      SelectBeats: status_value = {6'd0, bank_beats[!bank]};
      default: status_value = 16'd0;
    endcase
  end

  // Path read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_valid <= 4'd0;
    end else begin
      returned_valid <= reg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      returned_data[p] <= reg_rdata[16*p+:16];
    end
  end

  // Request handling
  // The ring holds select and address steady until it has seen the
  // acknowledge, so they are latched here once and used from the copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      read_data <= 16'd0;
      select <= 3'd0;
      track <= 5'd0;
      address <= 10'd0;
      reg_rd <= 4'd0;
      reg_bank <= 1'b0;
      reg_addr <= 10'd0;
      reg_track <= 2'd0;
      path_read <= 1'b0;
      path_bank <= 1'b0;
      path_addr <= 10'd0;
    end else begin
      reg_rd <= 4'd0;
      path_read <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen != acknowledge) begin
            select <= register_select;
            track <= path_select;
            address <= path_address;
            state <= SERVE;
          end
        end
        SERVE: begin
          if (select == SelectPath && !track[4]) begin
            reg_rd[track[3:2]] <= 1'b1;
            reg_bank <= !bank;
            reg_addr <= address;
            reg_track <= track[1:0];
            state <= PARTITION;
          end else if (select == SelectPath && track[3:1] == 3'b000) begin
            path_read <= 1'b1;
            path_bank <= !bank;
            path_addr <= address;
            state <= VELOCITY;
          end else begin
            read_data <= status_value;
            acknowledge <= !acknowledge;
            state <= IDLE;
          end
        end
        PARTITION: begin
          if (returned_valid[track[3:2]]) begin
            read_data <= returned_data[track[3:2]];
            acknowledge <= !acknowledge;
            state <= IDLE;
          end
        end
        VELOCITY: begin
          if (path_valid) begin
            read_data <= track[0] ? path_data[31:16] : path_data[15:0];
            acknowledge <= !acknowledge;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
