// Register ring node on ring_clk. Words are registered on arrival and
// counted as header and data; frames for other nodes and responses leave
// unchanged two cycles after each word arrives. A request for node 0 is
// carried out at its data word and answered with the header (bit 11 set)
// and the register's value after the access. Ring registers are served
// here, while core registers go through a toggle handshake with the core
// and a flush request through a level handshake.
module tre_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        request,
  output logic [2:0]  register_select,
  output logic [4:0]  path_select,
  output logic [9:0]  path_address,
  input  logic        acknowledge,
  input  logic [15:0] core_data,
  input  logic        core_alive,
  output logic        rate_slow,
  output logic        hold,
  output logic        flush,
  input  logic        flush_done,
  output logic [7:0]  slice_th,
  output logic [7:0]  drop_lo,
  output logic [7:0]  drop_hi,
  output logic [3:0]  kp_shift,
  output logic [3:0]  ki_shift,
  output logic [3:0]  off_shift
);

  localparam logic [15:0] Identifier = 16'h7E51;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CORE_ISSUE,
    CORE_WAIT,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t      state;
  logic        word_valid;
  logic [15:0] word;
  logic        expect_data;
  logic [15:0] header;
  logic        frame_local;
  logic        word_local;
  logic        pass;
  logic        access;
  logic        write;
  logic [9:0]  address;
  logic [2:0]  core_select;
  logic        path_increment;
  logic        acknowledge_seen;
  logic        core_up;
  logic        core_done;
  logic        flush_seen;
  logic        flush_wanted;
  logic [15:0] local_value;
  logic [15:0] response;

  // Crossings in
  tre_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  tre_sync u_core_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_alive),
    .q    (core_up)
  );

  tre_sync u_flush_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (flush_done),
    .q    (flush_seen)
  );

  // Input registers and frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 16'd0;
      expect_data <= 1'b0;
      header <= 16'd0;
      frame_local <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word <= in_data;
      if (word_valid) begin
        expect_data <= !expect_data;
        if (!expect_data) begin
          header <= word;
          frame_local <= word[14:12] == 3'd0 && !word[11];
        end
      end
    end
  end

  assign word_local = expect_data ? frame_local : word[14:12] == 3'd0 && !word[11];
  assign pass = word_valid && !word_local;
  assign access = word_valid && expect_data && frame_local && state == IDLE;
  assign write = header[15];
  assign address = header[9:0];

  // Core registers by address
  always_comb begin
    case (address)
      10'h002: core_select = 3'd1;
      10'h003: core_select = 3'd2;
      10'h004: core_select = 3'd3;
      10'h005: core_select = 3'd4;
      10'h006: core_select = 3'd5;
      10'h007: core_select = 3'd7;
      10'h012: core_select = 3'd6;
      default: core_select = 3'd0;
    endcase
  end

  // Ring registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_slow <= 1'b0;
      hold <= 1'b0;
      slice_th <= 8'd24;
      drop_lo <= 8'd10;
      drop_hi <= 8'd20;
      kp_shift <= 4'd0;
      ki_shift <= 4'd4;
      off_shift <= 4'd5;
      path_select <= 5'd0;
      path_address <= 10'd0;
    end else begin
      if (access && write) begin
        case (address)
          10'h001: begin
            rate_slow <= word[0];
            hold <= word[1];
          end
          10'h008: slice_th <= word[7:0];
          10'h009: drop_lo <= word[7:0];
          10'h00A: drop_hi <= word[7:0];
          10'h00B: begin
            kp_shift <= word[3:0];
            ki_shift <= word[7:4];
            off_shift <= word[11:8];
          end
          10'h010: path_select <= word[4:0];
          10'h011: path_address <= word[9:0];
          default: begin
          end
        endcase
      end
      if (core_done && path_increment) begin
        path_address <= path_address + 10'd1;
      end
    end
  end

  always_comb begin
    case (address)
      10'h000: local_value = Identifier;
      10'h001: local_value = {14'd0, hold, rate_slow};
      10'h008: local_value = {8'd0, slice_th};
      10'h009: local_value = {8'd0, drop_lo};
      10'h00A: local_value = {8'd0, drop_hi};
      10'h00B: local_value = {4'd0, off_shift, ki_shift, kp_shift};
      10'h010: local_value = {11'd0, path_select};
      10'h011: local_value = {6'd0, path_address};
      default: local_value = 16'd0;
    endcase
  end

  // Flush request
  // The request level toward the core rises only while the core's answer
  // is low, so a request written during the answer of the last one waits
  // for it to fall and is never merged with it. FLUSH itself reads 0, and
  // STATUS shows the request from the core side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_wanted <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (access && write && address == 10'h001 && word[2]) begin
        flush_wanted <= 1'b1;
      end else if (flush && flush_seen) begin
        flush_wanted <= 1'b0;
      end
      flush <= flush_wanted && !flush_seen;
    end
  end

  // Access and response
  // A core read that meets a core reset is answered with zero, and a new
  // request waits until the old toggle has been answered.
  assign core_done = (state == CORE_ISSUE && request != acknowledge_seen && !core_up)
                  || (state == CORE_WAIT && (request == acknowledge_seen || !core_up));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      register_select <= 3'd0;
      path_increment <= 1'b0;
      response <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (access) begin
            register_select <= core_select;
            path_increment <= core_select == 3'd6 && !write;
            if (core_select == 3'd0) begin
              state <= LOCAL;
            end else begin
              state <= CORE_ISSUE;
            end
          end
        end
        LOCAL: begin
          response <= local_value;
          state <= SEND_HEADER;
        end
        CORE_ISSUE: begin
          if (request == acknowledge_seen) begin
            request <= !request;
            state <= CORE_WAIT;
          end else if (!core_up) begin
            response <= 16'd0;
            state <= SEND_HEADER;
          end
        end
        CORE_WAIT: begin
          if (request == acknowledge_seen) begin
            response <= core_data;
            state <= SEND_HEADER;
          end else if (!core_up) begin
            response <= 16'd0;
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (!pass) begin
            state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          if (!pass) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else begin
      out_valid <= pass || state == SEND_HEADER || state == SEND_DATA;
      if (pass) begin
        out_data <= word;
      end else if (state == SEND_HEADER) begin
        out_data <= header | 16'h0800;
      end else if (state == SEND_DATA) begin
        out_data <= response;
      end
    end
  end

endmodule
