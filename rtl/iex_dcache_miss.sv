// Miss machine of the data cache: miss register, hold, victim, fill, tag repair and repeated reads.
module iex_dcache_miss (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_mode,
  input  logic          scan_en,

  // job start from DC
  input  logic          start,
  input  logic          start_fill,          // load missed
  input  logic          start_wait,          // load hit a tracked doubleword
  input  logic          start_cached,
  input  logic          start_writeback,
  input  logic [3:0]    lookup_tag_valid,    // DC lookup, or the tag check of the job's set
  input  logic [3:0]    lookup_parity_error,
  input  logic [32:0]   start_address,       // doubleword address 35:3
  input  logic [4:0]    start_rd,
  input  logic [1:0]    start_size,
  input  logic          start_unsigned,
  input  logic [2:0]    start_offset,

  // pipeline
  output logic          hold,
  output logic          busy,
  output logic          reread,
  output logic          check_read,
  output logic          release_load,
  output logic [4:0]    release_rd,
  output logic [1:0]    release_size,
  output logic          release_unsigned,
  output logic [2:0]    release_offset,
  output logic          capture_fill,
  output logic          capture_newest,
  output logic [63:0]   capture_data,

  // cache writes
  output logic          tag_write,
  output logic [1:0]    tag_write_way,
  output logic [5:0]    tag_write_set,
  output logic          tag_write_valid,
  output logic [23:0]   tag_write_tag,
  output logic          fill_active,
  output logic          fill_write,
  output logic [1:0]    fill_way,
  output logic [7:0]    fill_row,
  output logic [127:0]  fill_data,

  // store tracker
  output logic [32:0]   miss_address,
  input  logic          line_tracked,
  input  logic          doubleword_tracked,
  output logic          clear_valid,
  output logic [5:0]    clear_set,
  output logic [1:0]    clear_way,

  // parity errors
  output logic          parity_error_valid,
  output logic [1:0]    parity_error_way,

  // memory unit
  output logic          mem_miss_valid,
  input  logic          mem_miss_ready,
  output logic [29:0]   mem_miss_addr,
  input  logic          mem_fill_valid,
  input  logic [127:0]  mem_fill_data
);

  typedef enum logic [3:0] {
    IDLE,
    INVALIDATE,
    WAIT,
    REQUEST,
    FILL,
    TAG,
    CHECK_READ,
    CHECK,
    REREAD
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          hold_next;
  logic          gate_force;
  logic          job_clk;
  logic          victim_clk;
  logic          job_fill;
  logic          job_wait;
  logic          job_cached;
  logic          job_writeback;
  logic          job_wrote;
  logic          recheck;
  logic [3:0]    job_errors;
  logic [3:0]    job_pending;
  logic [1:0]    job_victim;
  logic [32:0]   job_address;
  logic [4:0]    job_rd;
  logic [1:0]    job_size;
  logic          job_unsigned;
  logic [2:0]    job_offset;
  logic [1:0]    round_robin;
  logic [1:0]    victim;
  logic          victim_from_round_robin;
  logic [3:0]    start_pending;
  logic [1:0]    pending_way;
  logic [3:0]    pending_left;
  logic [1:0]    beat;
  logic          beat_valid;
  logic          fill_clk;
  logic          last_beat;

  assign gate_force = reset | scan_mode;

  // VICTIM
  // An errored way first, then an invalid way, then the round-robin way.

  always_comb begin
    victim = round_robin;
    victim_from_round_robin = 1'b1;

    for (int way = 3; way >= 0; way--) begin
      if (!lookup_tag_valid[way]) begin
        victim = 2'(way);
        victim_from_round_robin = 1'b0;
      end
    end

    if (|lookup_parity_error) begin
      victim_from_round_robin = 1'b0;

      for (int way = 3; way >= 0; way--) begin
        if (lookup_parity_error[way]) begin
          victim = 2'(way);
        end
      end
    end
  end

  always_comb begin
    start_pending = lookup_parity_error;

    if (start_fill & start_cached) begin
      start_pending[victim] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= '0;
    end else if (start & start_fill & start_cached & victim_from_round_robin) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  // MISS REGISTER
  // After its last tag write a job reads its set's tags again. An error found then, which only
  // an injected write can cause, is repaired like one found by the lookup. If it hit the victim,
  // the line is filled again in place.

  assign recheck = state == CHECK && |lookup_parity_error;

  iex_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (start | recheck | gate_force),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    job_errors <= lookup_parity_error;
    job_victim <= victim;
  end

  iex_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start | gate_force),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_address <= start_address;
    job_rd <= start_rd;
    job_size <= start_size;
    job_unsigned <= start_unsigned;
    job_offset <= start_offset;
  end

  // STATE

  always_comb begin
    pending_way = 2'd0;

    for (int way = 3; way >= 0; way--) begin
      if (job_pending[way]) begin
        pending_way = 2'(way);
      end
    end

    pending_left = job_pending;
    pending_left[pending_way] = 1'b0;
  end

  assign last_beat = beat_valid & beat == 2'd3;

  always_comb begin
    state_next = state;

    case (state)
      IDLE: begin
        if (start) begin
          state_next = state_t'(start_pending != 4'd0 ? INVALIDATE : WAIT);
        end
      end

      INVALIDATE: begin
        if (pending_left == 4'd0) begin
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (job_fill) begin
          if (!line_tracked) begin
            state_next = REQUEST;
          end
        end else if (!(job_wait & doubleword_tracked)) begin
          state_next = state_t'(job_wrote ? CHECK_READ : REREAD);
        end
      end

      REQUEST: begin
        if (mem_miss_ready) begin
          state_next = FILL;
        end
      end

      FILL: begin
        if (last_beat) begin
          state_next = state_t'(job_cached ? TAG : REREAD);
        end
      end

      TAG: begin
        state_next = CHECK_READ;
      end

      CHECK_READ: begin
        state_next = CHECK;
      end

      CHECK: begin
        state_next = state_t'(recheck ? INVALIDATE : REREAD);
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      job_fill <= 1'b0;
      job_wait <= 1'b0;
      job_cached <= 1'b0;
      job_writeback <= 1'b0;
      job_wrote <= 1'b0;
      job_pending <= '0;
      beat <= '0;
    end else begin
      state <= state_next;

      if (start) begin
        job_fill <= start_fill;
        job_wait <= start_wait;
        job_cached <= start_cached;
        job_writeback <= start_writeback;
        job_pending <= start_pending;
      end else if (recheck) begin
        job_fill <= job_fill & lookup_parity_error[job_victim];
        job_pending <= lookup_parity_error;
      end else if (state == INVALIDATE) begin
        job_pending <= pending_left;
      end

      if (start) begin
        job_wrote <= 1'b0;
      end else if (tag_write) begin
        job_wrote <= 1'b1;
      end

      if (state == FILL && beat_valid) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // the hold covers every job cycle up to and including the repeated read
  assign hold_next = start | (state != IDLE && state != REREAD);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  assign busy = state != IDLE;

  // TAG WRITES
  // Errored ways and the victim are written invalid one a cycle.
  // The victim is written valid after its fill.

  assign tag_write = state == INVALIDATE || state == TAG;
  assign tag_write_way = state == INVALIDATE ? pending_way : job_victim;
  assign tag_write_set = job_address[8:3];
  assign tag_write_valid = state == TAG;
  assign tag_write_tag = job_address[32:9];

  assign clear_valid = state == INVALIDATE;
  assign clear_set = job_address[8:3];
  assign clear_way = pending_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_error_valid <= 1'b0;
      parity_error_way <= '0;
    end else begin
      parity_error_valid <= state == INVALIDATE && job_errors[pending_way];
      parity_error_way <= pending_way;
    end
  end

  // MISS REQUEST

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_miss_valid <= 1'b0;
    end else begin
      mem_miss_valid <= state_next == REQUEST;
    end
  end

  assign mem_miss_addr = job_address[32:3];
  assign miss_address = job_address;

  // FILL BEATS
  // Each beat is registered at the port and written in the following cycle.

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mem_fill_valid;
    end
  end

  iex_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (mem_fill_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= mem_fill_data;
  end

  assign fill_active = state == FILL;
  assign fill_write = fill_active && beat_valid && job_cached;
  assign fill_way = job_victim;
  assign fill_row = {job_address[8:3], beat};

  // LOAD DATA
  // A missing load takes its doubleword from its own fill beat, a waiting load from the newest tracked store.

  assign capture_fill = state == FILL && beat_valid && job_fill && beat == job_address[2:1];
  assign capture_newest = state == WAIT && job_wait;
  assign capture_data = job_address[0] ? fill_data[127:64] : fill_data[63:0];

  // REPEATED READ AND RELEASE

  assign check_read = state == CHECK_READ;
  assign reread = state == REREAD;
  assign release_load = state == REREAD && job_writeback;
  assign release_rd = job_rd;
  assign release_size = job_size;
  assign release_unsigned = job_unsigned;
  assign release_offset = job_offset;

endmodule
