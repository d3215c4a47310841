// Capture on cap_clk. The input registers take each beat, and a beat counter
// splits the beats into windows of 512. At a window's first beat the buffer
// after the one claimed last is claimed if it is free (full low and the
// synchronized held low); otherwise the whole window is dropped and an
// overrun toggle is sent to the core. A claimed window is written to every
// partition through the band registers, and full rises for its buffer once
// the last word is in the partitions' sample buffers. With the full flags go
// the older of the two full buffers and, for each buffer, whether its window
// follows a dropped window or a capture reset.
module tre_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cap_valid,
  input  logic [127:0] cap_data,
  input  logic [1:0]   held,
  output logic [1:0]   full,
  output logic         older,
  output logic [1:0]   fresh,
  output logic         overrun_toggle,
  output logic         alive,
  output logic         smp_we,
  output logic         smp_buf,
  output logic [8:0]   smp_addr,
  output logic [127:0] smp_data
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [8:0]   beat_count;
  logic [1:0]   held_seen;
  logic         buffer;
  logic         keep;
  logic         window_start;
  logic         candidate;
  logic         candidate_free;
  logic         other_free;
  logic         claim_free;
  logic         claim_buffer;
  logic         restart;
  logic         gap;
  logic         write;
  logic         write_buffer;
  logic [2:0]   last_written;
  logic [2:0]   last_buffer;

  // Held from the core
  // After a capture reset held_seen reads 1 until it follows the core, so
  // a buffer still in replay is never claimed. These two synchronizers are
  // released by the port reset, two cycles ahead of the rest of capture, so
  // that held_seen is valid for the first beat after the release.
  tre_sync #(.RESET_VALUE(1'b1)) u_held0_sync (
    .clk  (clk),
    .rst_n(port_rst_n),
    .d    (held[0]),
    .q    (held_seen[0])
  );

  tre_sync #(.RESET_VALUE(1'b1)) u_held1_sync (
    .clk  (clk),
    .rst_n(port_rst_n),
    .d    (held[1]),
    .q    (held_seen[1])
  );

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cap_data;
  end

  // Window claim
  assign window_start = beat_valid && beat_count == 9'd0;
  assign candidate = !buffer;
  assign candidate_free = !full[candidate] && !held_seen[candidate];
  assign other_free = !full[buffer] && !held_seen[buffer];

  // A capture reset forgets which buffer was claimed last, so the first
  // claim after it takes either free buffer, buffer 0 first. Otherwise a
  // window abandoned in one buffer would cost the next window as well.
  assign claim_free = candidate_free || (restart && other_free);
  assign claim_buffer = candidate_free ? candidate : buffer;
  assign write = beat_valid && (window_start ? claim_free : keep);
  assign write_buffer = window_start ? claim_buffer : buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      buffer <= 1'b1;
      restart <= 1'b1;
      gap <= 1'b1;
      keep <= 1'b0;
      overrun_toggle <= 1'b0;
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (beat_valid) begin
        beat_count <= beat_count + 9'd1;
      end
      if (window_start) begin
        keep <= claim_free;
        if (claim_free) begin
          buffer <= claim_buffer;
          restart <= 1'b0;
          gap <= 1'b0;
        end else begin
          gap <= 1'b1;
          overrun_toggle <= !overrun_toggle;
        end
      end
    end
  end

  // Band registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_we <= 1'b0;
      smp_buf <= 1'b0;
      smp_addr <= 9'd0;
    end else begin
      smp_we <= write;
      smp_buf <= write_buffer;
      smp_addr <= beat_count;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= beat_data;
  end

  // Full flags
  // The last word is in the band registers at stage 0, in the partitions'
  // port registers at stage 1 and in their sample buffer at stage 2. Full
  // rises one stage later still, so a capture reset can no longer cancel
  // the write of a window that the core may already see as full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= 3'd0;
      last_buffer <= 3'd0;
    end else begin
      last_written <= {last_written[1:0], write && beat_count == 9'd511};
      last_buffer <= {last_buffer[1:0], write_buffer};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (last_written[2] && last_buffer[2] == b[0]) begin
          full[b] <= 1'b1;
        end else if (held_seen[b]) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  // Window marks for the core
  // A buffer's fresh mark is written at its claim, while its full flag is
  // low, and the older pointer one cycle before a full flag rises. The core
  // synchronizes them bit by bit, so each must settle at least one cycle
  // before the full flag that it goes with. Older can point at a buffer that
  // has just been taken, and the core then takes the other full buffer.
  // After a capture reset the marks read fresh, so a full flag seen late
  // never starts a window from carried state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 2'b11;
      older <= 1'b0;
    end else begin
      if (window_start && claim_free) begin
        fresh[claim_buffer] <= gap;
      end
      if (last_written[1]) begin
        older <= full[!last_buffer[1]] ? !last_buffer[1] : last_buffer[1];
      end
    end
  end

endmodule
