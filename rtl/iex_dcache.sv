// Data cache arrays: macro access arbitration, tag-clear walk, tag compare and way select.
module iex_dcache (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_mode,
  input  logic          scan_en,

  // configuration
  input  logic          cache_enable,
  input  logic          parity_check_enable,
  input  logic          parity_inject_armed,
  output logic          parity_inject_done,
  output logic          cache_on,
  output logic          walk_busy,
  output logic          walk_block_next,
  input  logic          pipe_idle,

  // read by the op in AG
  input  logic          ag_read,
  input  logic [11:3]   ag_address,

  // read again for the op held in DC, and the DC compare
  input  logic          reread,
  input  logic          check_read,           // tags of the miss machine's set
  input  logic [11:3]   dc_address,
  input  logic [23:0]   dc_ppn,
  output logic [3:0]    hit_way,
  output logic          hit,
  output logic [3:0]    tag_valid,
  output logic [3:0]    parity_error,
  output logic [63:0]   read_data,

  // writes by the miss machine
  input  logic          tag_write,
  input  logic [1:0]    tag_write_way,
  input  logic [5:0]    tag_write_set,
  input  logic          tag_write_valid,
  input  logic [23:0]   tag_write_tag,
  input  logic          fill_active,          // no drain while a fill is under way
  input  logic          fill_write,
  input  logic [1:0]    fill_way,
  input  logic [7:0]    fill_row,
  input  logic [127:0]  fill_data,

  // drain write of one doubleword
  input  logic          drain_request,
  input  logic [1:0]    drain_way,
  input  logic          drain_half,
  input  logic [7:0]    drain_row,
  input  logic [63:0]   drain_data,
  output logic          drain_grant
);

  localparam int WAYS = 4;

  logic          walk_active;
  logic [5:0]    walk_set;
  logic          walk_last;
  logic          walk_pending;
  logic          walk_active_next;
  logic          cache_on_next;
  logic          lookup;
  logic          inject;
  logic [1:0]    inject_way;
  logic          tag_other;
  logic [5:0]    tag_other_address;
  logic [5:0]    tag_address;
  logic [27:0]   tag_entry;
  logic [3:0]    tag_enable;
  logic [3:0]    tag_we;
  logic [27:0]   tag_write_data [WAYS];
  logic [27:0]   tag_read [WAYS];
  logic          drain_blocked;
  logic [1:0]    drain_to_half;
  logic [1:0]    data_other;
  logic [7:0]    data_other_address [2];
  logic [7:0]    data_address [2];
  logic [63:0]   data_write_data [2];
  logic [1:0]    data_enable [WAYS];
  logic [1:0]    data_we [WAYS];
  logic [63:0]   data_read [WAYS][2];
  logic [3:0]    tag_equal;
  logic [1:0]    select [WAYS];

  // TAG-CLEAR WALK
  // Runs from the first cycle after every reset, and whenever the cache is enabled again with no
  // memory op in flight. The control register resets with the cache enabled.

  assign walk_pending = cache_enable & !cache_on & !walk_active;
  assign walk_last = walk_set == 6'd63;
  assign walk_active_next = (walk_pending & pipe_idle) | (walk_active & !walk_last);
  assign cache_on_next = cache_enable & (cache_on | (walk_active & walk_last));
  assign walk_block_next = walk_active_next | (cache_enable & !cache_on_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_set <= '0;
      cache_on <= 1'b0;
    end else begin
      walk_active <= walk_active_next;

      if (walk_active) begin
        walk_set <= walk_set + 6'd1;
      end

      cache_on <= cache_on_next;
    end
  end

  assign walk_busy = walk_active;

  // TAG MACROS
  // Walk, miss-machine accesses and the repeated read never meet an AG read, so AG's set is the default leg.

  assign tag_other = walk_active | tag_write | check_read | reread;

  always_comb begin
    if (walk_active) begin
      tag_other_address = walk_set;
    end else if (tag_write | check_read) begin
      tag_other_address = tag_write_set;
    end else begin
      tag_other_address = dc_address[11:6];
    end
  end

  assign tag_address = tag_other ? tag_other_address : ag_address[11:6];

  // entry {2'b00, parity, valid, tag}, even parity over valid and tag
  assign tag_entry = walk_active ? 28'd0
                                 : {2'b00, ^{tag_write_valid, tag_write_tag}, tag_write_valid, tag_write_tag};

  // one injected error corrupts the lowest way written in the cycle
  assign inject = parity_inject_armed & (walk_active | tag_write);
  assign inject_way = walk_active ? 2'd0 : tag_write_way;
  assign parity_inject_done = inject;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_we[way] = walk_active | (tag_write & tag_write_way == 2'(way));
      tag_enable[way] = tag_we[way] | check_read | reread | ag_read;
      tag_write_data[way] = tag_entry;
      tag_write_data[way][25] = tag_entry[25] ^ (inject & inject_way == 2'(way));
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    iex_tag_sram u_tag (
      .clk        (clk),
      .reset      (reset),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .enable     (tag_enable[way]),
      .write      (tag_we[way]),
      .address    (tag_address),
      .write_data (tag_write_data[way]),
      .read_data  (tag_read[way])
    );
  end

  // DATA MACROS
  // Each half has its own row address, so a drain can write one half while AG reads the other.

  assign drain_blocked = fill_active | reread | (ag_read & ag_address[3] == drain_half);
  assign drain_grant = drain_request & !drain_blocked;
  assign drain_to_half[0] = drain_grant & !drain_half;
  assign drain_to_half[1] = drain_grant & drain_half;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      data_other[half] = fill_active | reread | drain_to_half[half];

      if (fill_active) begin
        data_other_address[half] = fill_row;
      end else if (reread) begin
        data_other_address[half] = dc_address[11:4];
      end else begin
        data_other_address[half] = drain_row;
      end

      data_address[half] = data_other[half] ? data_other_address[half] : ag_address[11:4];
      data_write_data[half] = fill_active ? fill_data[64*half +: 64] : drain_data;
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int half = 0; half < 2; half++) begin
        data_we[way][half] = (fill_write & fill_way == 2'(way)) | (drain_to_half[half] & drain_way == 2'(way));
        data_enable[way][half] = data_we[way][half]
                                 | (reread & dc_address[3] == 1'(half))
                                 | (ag_read & ag_address[3] == 1'(half));
      end
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar half = 0; half < 2; half++) begin : g_half
      iex_data_sram u_data (
        .clk        (clk),
        .reset      (reset),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .enable     (data_enable[way][half]),
        .write      (data_we[way][half]),
        .address    (data_address[half]),
        .write_data (data_write_data[half]),
        .read_data  (data_read[way][half])
      );
    end
  end

  // COMPARE IN DC
  // The macro outputs belong to the DC op only after a read for it in the previous cycle.

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup <= 1'b0;
    end else begin
      lookup <= ag_read | check_read | reread;
    end
  end

  // A tag equal to the page has the page's parity, so the hit needs only the parity and valid
  // bits of the read beside the page's own parity, which is formed while the macros are read.
  // The full parity tree then stays off the way select.
  logic       page_parity;
  logic [3:0] equal_parity_error;

  assign page_parity = ^dc_ppn;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_valid[way] = lookup & cache_on & tag_read[way][24];
      parity_error[way] = lookup & cache_on & parity_check_enable & (^tag_read[way][25:0]);
      tag_equal[way] = tag_read[way][23:0] == dc_ppn;
      equal_parity_error[way] = parity_check_enable & (tag_read[way][25] ^ tag_read[way][24] ^ page_parity);
      hit_way[way] = tag_valid[way] & tag_equal[way] & !equal_parity_error[way];
      select[way][0] = hit_way[way] & !dc_address[3];
      select[way][1] = hit_way[way] & dc_address[3];
    end
  end

  assign hit = |hit_way;

  // way and half select in one step, so the half bit drives eight selects and not every data bit
  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int half = 0; half < 2; half++) begin
        read_data = read_data | ({64{select[way][half]}} & data_read[way][half]);
      end
    end
  end

endmodule
