// Deskew of one direction (modules A and B) into 512-bit core beats.
// Each module keeps its own read pointer. The markers of each module wait in arrival order for their
// partners, and when both modules have one waiting, both pointers move to the oldest marker
// addresses. From then on a flit leaves as four beats whenever both buffers hold four more words, so
// the same flit is read from both buffers whatever the skew. Skew, a missing marker and overrun are
// judged on registered fill levels and acted on only between flits, so the beat stream always
// carries whole flits.
module flm_deskew (
  input              core_clk,
  input              core_rst,
  input              rx_hold_a,
  input              rx_hold_b,
  input  [6:0]       wptr_a,
  input              mark_new_a,
  input  [6:0]       mark_addr_a,
  input              mark_held_a,
  input              mark_event_a,
  input              overwrite_a,
  input  [255:0]     rd_data_a,
  output reg [6:0]   rptr_a,
  input  [6:0]       wptr_b,
  input              mark_new_b,
  input  [6:0]       mark_addr_b,
  input              mark_held_b,
  input              mark_event_b,
  input              overwrite_b,
  input  [255:0]     rd_data_b,
  output reg [6:0]   rptr_b,
  output reg         rd_en,
  output reg         beat_valid,
  output reg [511:0] beat_data,
  output reg [1:0]   beat_index,
  output reg         beat_last,
  output reg         pipe_busy,
  output reg         aligned,
  output reg         realign,
  output reg         skew_error,
  output reg         missing_marker,
  output reg         overrun,
  input              creg_start,
  input              creg_write,
  input  [15:0]      creg_addr,
  input  [31:0]      creg_wdata,
  input              creg_sel_deskew,
  output reg         deskew_creg_ack,
  output reg [31:0]  deskew_creg_rdata
);

  // Startup after core reset
  // The wait covers the round trip of the read pointer to the front ends and of their overwrite level
  // back, which still reflect the pointer that the reset cleared.
  localparam [4:0] STARTUP_LAST = 5'd31;

  reg [4:0] startup_count;
  wire startup_done = startup_count == STARTUP_LAST;
  wire restore_point = startup_count == STARTUP_LAST - 5'd1;

  always @(posedge core_clk) begin
    if (core_rst)
      startup_count <= 5'd0;
    else if (!startup_done)
      startup_count <= startup_count + 5'd1;
  end

  // Fill levels
  // Skew is taken as a signed difference, because a marker held for a long time gives offsets that
  // have wrapped at 128 in one module and not yet in the other.
  reg [6:0] avail_a;
  reg [6:0] avail_b;
  reg [6:0] skew_now;
  reg [6:0] since_a;
  reg [6:0] since_b;
  reg since_a_ahead;
  reg pending_a;
  reg pending_b;
  reg [6:0] wait_addr_a;
  reg [6:0] wait_addr_b;
  wire [6:0] since_base_a = pending_a ? wait_addr_a : mark_addr_a;
  wire [6:0] since_base_b = pending_b ? wait_addr_b : mark_addr_b;
  wire [6:0] a_minus_b = avail_a - avail_b;
  wire [6:0] b_minus_a = avail_b - avail_a;
  wire [6:0] since_a_minus_b = since_a - since_b;

  always @(posedge core_clk) begin
    if (core_rst) begin
      avail_a <= 7'd0;
      avail_b <= 7'd0;
      skew_now <= 7'd0;
      since_a <= 7'd0;
      since_b <= 7'd0;
      since_a_ahead <= 1'b0;
    end else begin
      avail_a <= wptr_a - rptr_a;
      avail_b <= wptr_b - rptr_b;
      if (a_minus_b[6])
        skew_now <= b_minus_a;
      else
        skew_now <= a_minus_b;
      since_a <= wptr_a - since_base_a;
      since_b <= wptr_b - since_base_b;
      since_a_ahead <= since_a_minus_b < 7'd64;
    end
  end

  // The levels lag the read pointer by one cycle. After the last beat of a flit the pointer has moved
  // once more, so an idle cycle straight after a read needs one word more, and the decision to go on
  // at the last beat needs two.
  reg read_q;
  reg [1:0] check_wait;
  wire levels_valid = check_wait == 2'd0;
  wire skew_over = skew_now > 7'd18;
  wire overrun_level = avail_a >= 7'd48 || avail_b >= 7'd48;
  wire room_a = read_q ? avail_a >= 7'd5 : avail_a >= 7'd4;
  wire room_b = read_q ? avail_b >= 7'd5 : avail_b >= 7'd4;
  wire more_a = avail_a >= 7'd6;
  wire more_b = avail_b >= 7'd6;
  // After a core reset we restart at the last flit boundary that the lagging module has reached.
  // A flit that it is still writing began after the reset, so no flit delivered before the reset
  // appears again.
  wire [4:0] lag_flits = since_a_ahead ? since_b[6:2] : since_a[6:2];

  // Restore allowed
  // A core reset leaves the markers in the front ends, but they can be restored from only if they
  // are the pair that the direction was last aligned on. So this flag outlasts the core reset and
  // clears on a reset of either module, on any new marker, even one that arrives while the core is
  // held, and on a skew error.
  reg pair_held;
  wire pair_kept = pair_held && !mark_event_a && !mark_event_b;

  // Decisions
  reg [1:0] read_beat;
  reg restoring;
  reg advancing;
  wire hold_any = rx_hold_a || rx_hold_b;
  wire idle = !rd_en;
  wire idle_reset = idle && (hold_any || !startup_done);
  wire restore_now = idle_reset && restore_point && !hold_any && mark_held_a && mark_held_b
                     && pair_kept && !pending_a && !pending_b && !mark_new_a && !mark_new_b;
  wire idle_run = idle && !hold_any && startup_done;
  wire restore_abort = (restoring || (advancing && !aligned)) && !pair_kept;
  wire restore_step = idle_run && restoring && pair_kept;
  wire advance_now = idle_run && advancing && (aligned || pair_kept);
  wire idle_free = idle_run && !restoring && !advancing;
  wire align_now = idle_free && pending_a && pending_b;
  wire track_now = idle_free && !align_now && (!aligned || pending_a || pending_b);
  wire checks_now = idle_free && aligned && !pending_a && !pending_b && levels_valid;
  wire skew_stop = checks_now && skew_over;
  wire overrun_now = checks_now && !skew_over && overrun_level;
  wire start_flit = checks_now && !skew_over && !overrun_level && room_a && room_b;
  wire last_beat = rd_en && read_beat == 2'd3;
  wire stop_request = hold_any || pending_a || pending_b || skew_over || overrun_level;
  wire continue_read = last_beat && aligned && levels_valid && !stop_request && more_a && more_b;
  wire restore_done = advance_now && !aligned;
  reg queue_moved;
  wire missing_a = startup_done && !hold_any && !queue_moved && pending_a && !pending_b && since_a > 7'd22;
  wire missing_b = startup_done && !hold_any && !queue_moved && pending_b && !pending_a && since_b > 7'd22;

  // Marker queues
  reg second_a;
  reg second_b;
  reg [6:0] second_addr_a;
  reg [6:0] second_addr_b;
  wire pop_a = align_now || missing_a;
  wire pop_b = align_now || missing_b;
  wire fill_first_a = mark_new_a && (pop_a ? !second_a : !pending_a);
  wire fill_first_b = mark_new_b && (pop_b ? !second_b : !pending_b);
  wire fill_second_a = mark_new_a && (second_a || (pending_a && !pop_a));
  wire fill_second_b = mark_new_b && (second_b || (pending_b && !pop_b));
  wire shift_a = second_a && (pop_a || mark_new_a);
  wire shift_b = second_b && (pop_b || mark_new_b);

  // Read pointers and alignment
  wire [4:0] advance_base_a = aligned ? rptr_a[6:2] : mark_addr_a[6:2];
  wire [4:0] advance_base_b = aligned ? rptr_b[6:2] : mark_addr_b[6:2];
  reg [4:0] step;
  reg measure_pending;
  reg [4:0] skew_words;

  always @(posedge core_clk) begin
    if (core_rst) begin
      rd_en <= 1'b0;
      read_beat <= 2'd0;
      rptr_a <= 7'd0;
      rptr_b <= 7'd0;
      aligned <= 1'b0;
      restoring <= 1'b0;
      advancing <= 1'b0;
      step <= 5'd0;
      check_wait <= 2'd0;
      measure_pending <= 1'b0;
      skew_words <= 5'd0;
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      second_a <= 1'b0;
      second_b <= 1'b0;
      queue_moved <= 1'b0;
      realign <= 1'b0;
      skew_error <= 1'b0;
      missing_marker <= 1'b0;
      overrun <= 1'b0;
    end else begin
      realign <= align_now || restore_done;
      queue_moved <= pop_a || pop_b;
      skew_error <= skew_stop;
      missing_marker <= missing_a || missing_b;
      overrun <= overrun_now;

      if (!levels_valid)
        check_wait <= check_wait - 2'd1;

      // Flit in progress
      if (rd_en) begin
        rptr_a <= rptr_a + 7'd1;
        rptr_b <= rptr_b + 7'd1;
        read_beat <= read_beat + 2'd1;
        if (read_beat == 2'd3)
          rd_en <= continue_read;
      end

      // Reset of either module, or startup
      if (idle_reset) begin
        aligned <= 1'b0;
        restoring <= 1'b0;
        advancing <= 1'b0;
        rptr_a <= wptr_a;
        rptr_b <= wptr_b;
      end

      // Realign from held markers after core reset, at the lagging module's last flit boundary.
      // The pointers keep following the writes until the final step, because a pointer parked at
      // an old marker would make the front ends report an overwrite.
      if (restore_now)
        restoring <= 1'b1;

      if (restore_step) begin
        restoring <= 1'b0;
        advancing <= 1'b1;
        step <= lag_flits;
        rptr_a <= wptr_a;
        rptr_b <= wptr_b;
      end

      if (restore_abort) begin
        restoring <= 1'b0;
        advancing <= 1'b0;
      end

      if (advance_now) begin
        advancing <= 1'b0;
        aligned <= 1'b1;
        rptr_a[6:2] <= advance_base_a + step;
        rptr_b[6:2] <= advance_base_b + step;
        rptr_a[1:0] <= aligned ? rptr_a[1:0] : mark_addr_a[1:0];
        rptr_b[1:0] <= aligned ? rptr_b[1:0] : mark_addr_b[1:0];
        check_wait <= 2'd2;
      end

      // New markers on both modules
      if (align_now) begin
        aligned <= 1'b1;
        rptr_a <= wait_addr_a;
        rptr_b <= wait_addr_b;
        check_wait <= 2'd2;
      end

      if (align_now || restore_done)
        measure_pending <= 1'b1;

      if (measure_pending && levels_valid && !restoring && !advancing) begin
        measure_pending <= 1'b0;
        skew_words <= skew_now > 7'd31 ? 5'd31 : skew_now[4:0];
      end

      // Unaligned, the pointers follow the writes so the front ends see an empty buffer
      if (track_now || skew_stop) begin
        aligned <= 1'b0;
        rptr_a <= wptr_a;
        rptr_b <= wptr_b;
      end

      if (overrun_now) begin
        advancing <= 1'b1;
        step <= 5'd8;
      end

      if (start_flit) begin
        rd_en <= 1'b1;
        read_beat <= 2'd0;
      end

      // Markers waiting for their partner, at most two a module, oldest first
      pending_a <= mark_new_a || (pop_a ? second_a : pending_a);
      pending_b <= mark_new_b || (pop_b ? second_b : pending_b);
      second_a <= fill_second_a || (second_a && !pop_a && !mark_new_a);
      second_b <= fill_second_b || (second_b && !pop_b && !mark_new_b);
      if (hold_any) begin
        pending_a <= 1'b0;
        pending_b <= 1'b0;
        second_a <= 1'b0;
        second_b <= 1'b0;
      end
    end
  end

  // Marker addresses. A third marker, beyond the documented limits, pushes out the oldest.
  always @(posedge core_clk) begin
    if (shift_a)
      wait_addr_a <= second_addr_a;
    else if (fill_first_a)
      wait_addr_a <= mark_addr_a;
    if (fill_second_a)
      second_addr_a <= mark_addr_a;
    if (shift_b)
      wait_addr_b <= second_addr_b;
    else if (fill_first_b)
      wait_addr_b <= mark_addr_b;
    if (fill_second_b)
      second_addr_b <= mark_addr_b;
  end

  always @(posedge core_clk) begin
    if (hold_any || mark_event_a || mark_event_b || skew_stop)
      pair_held <= 1'b0;
    else if (align_now && !core_rst && !second_a && !second_b && !mark_new_a && !mark_new_b)
      pair_held <= 1'b1;
  end

  // Beat stream
  reg [1:0] read_index_q;

  always @(posedge core_clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
      read_index_q <= 2'd0;
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
      beat_last <= 1'b0;
    end else begin
      read_q <= rd_en;
      read_index_q <= read_beat;
      beat_valid <= read_q;
      beat_index <= read_index_q;
      beat_last <= read_q && read_index_q == 2'd3;
    end
  end

  always @(posedge core_clk) begin
    beat_data <= {rd_data_b, rd_data_a};
  end

  // Clock request for the units behind root gates
  reg [4:0] drain_count;

  always @(posedge core_clk) begin
    if (core_rst) begin
      drain_count <= 5'd0;
      pipe_busy <= 1'b0;
    end else begin
      if (beat_valid || realign)
        drain_count <= 5'd16;
      else if (drain_count != 5'd0)
        drain_count <= drain_count - 5'd1;
      pipe_busy <= start_flit || rd_en || read_q || beat_valid || align_now || restore_done
                   || drain_count != 5'd0;
    end
  end

  // DESKEW_STATUS
  reg overwrite_seen_a;
  reg overwrite_seen_b;
  wire status_hit = creg_sel_deskew && creg_addr[11:0] == 12'h050;
  wire status_clear = creg_start && status_hit && creg_write;
  wire status_read = creg_start && status_hit && !creg_write;
  wire [31:0] status_word = {14'd0, overwrite_seen_b, overwrite_seen_a, 3'd0, skew_words, 7'd0, aligned};

  always @(posedge core_clk) begin
    if (core_rst) begin
      overwrite_seen_a <= 1'b0;
      overwrite_seen_b <= 1'b0;
    end else begin
      if (status_clear && creg_wdata[16])
        overwrite_seen_a <= 1'b0;
      if (status_clear && creg_wdata[17])
        overwrite_seen_b <= 1'b0;
      if (overwrite_a && startup_done)
        overwrite_seen_a <= 1'b1;
      if (overwrite_b && startup_done)
        overwrite_seen_b <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      deskew_creg_ack <= 1'b0;
      deskew_creg_rdata <= 32'd0;
    end else begin
      deskew_creg_ack <= creg_start && creg_sel_deskew;
      deskew_creg_rdata <= status_read ? status_word : 32'd0;
    end
  end

endmodule
