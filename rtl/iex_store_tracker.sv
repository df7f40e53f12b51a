// Eight-entry tracker of stores sent to the store buffer and not yet written into the cache.
module iex_store_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         cache_on,

  // lookup by the op in DC
  input  logic [32:0]  lookup_address,       // doubleword address 35:3
  output logic         lookup_match,

  // allocation at the end of DC
  input  logic         allocate,
  input  logic         allocate_hit,
  input  logic [1:0]   allocate_way,
  input  logic [7:0]   allocate_mask,
  input  logic [63:0]  allocate_data,        // store bytes over the cache's doubleword
  output logic [3:0]   used,
  output logic         drain_urgent,

  // drains
  input  logic         drain_valid,
  output logic         write_request,
  output logic [1:0]   write_way,
  output logic         write_half,
  output logic [7:0]   write_row,
  output logic [63:0]  write_data,
  input  logic         write_grant,

  // victim ways lose their hits
  input  logic         clear_valid,
  input  logic [5:0]   clear_set,
  input  logic [1:0]   clear_way,

  // compares for the miss machine
  input  logic [32:0]  miss_address,
  output logic         miss_line_tracked,
  output logic         miss_doubleword_tracked,
  output logic [63:0]  miss_newest_data      // doubleword of the newest store to the miss address
);

  localparam int ENTRIES = 8;

  logic                gate_force;
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_hit;
  logic [ENTRIES-1:0]  entry_newest;
  logic [1:0]          entry_way [ENTRIES];
  logic [32:0]         entry_address [ENTRIES];
  logic [63:0]         entry_data [ENTRIES];
  logic [63:0]         entry_data_next [ENTRIES];
  logic [ENTRIES-1:0]  entry_load;
  logic [ENTRIES-1:0]  entry_clk;
  logic [2:0]          head;
  logic [2:0]          tail;
  logic [3:0]          drained;
  logic [ENTRIES-1:0]  lookup_equal;
  logic [ENTRIES-1:0]  lookup_hits;
  logic [ENTRIES-1:0]  line_hits;
  logic [ENTRIES-1:0]  doubleword_equal;
  logic [ENTRIES-1:0]  clear_hits;
  logic                head_drained;
  logic                leave;
  logic                drain_accept;
  logic                merge_valid;
  logic [2:0]          merge_entry;
  logic [7:0]          merge_mask;
  logic [ENTRIES-1:0]  merge_older;
  logic [63:0]         older_data;
  logic [63:0]         merged_data;

  assign gate_force = reset | scan_mode;

  // LOOKUP
  // The newest flag marks the last store allocated to each doubleword, whether or not it has left.

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_equal[entry] = entry_address[entry] == lookup_address;
      lookup_hits[entry] = entry_valid[entry] & lookup_equal[entry];
    end
  end

  assign lookup_match = |lookup_hits;

  // MERGE
  // A store's doubleword is completed over the newest older store to it one cycle after allocation,
  // which keeps the tracker out of the DC cycle's data path. Nothing reads it before then.

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= allocate & (|(lookup_hits & entry_newest));
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      merge_entry <= tail;
      merge_mask <= allocate_mask;
      merge_older <= lookup_hits & entry_newest;
    end
  end

  always_comb begin
    older_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      older_data = older_data | ({64{merge_older[entry]}} & entry_data[entry]);
    end

    for (int lane = 0; lane < 8; lane++) begin
      merged_data[8*lane +: 8] = merge_mask[lane] ? entry_data[merge_entry][8*lane +: 8] : older_data[8*lane +: 8];
    end
  end

  // MISS COMPARES

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_hits[entry] = entry_valid[entry] && entry_address[entry][32:3] == miss_address[32:3];
      doubleword_equal[entry] = entry_address[entry] == miss_address;
    end
  end

  assign miss_line_tracked = |line_hits;
  assign miss_doubleword_tracked = |(entry_valid & doubleword_equal);

  always_comb begin
    miss_newest_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      miss_newest_data = miss_newest_data | ({64{entry_newest[entry] & doubleword_equal[entry]}} & entry_data[entry]);
    end
  end

  // DRAIN WRITE
  // The head entry leaves once memory has it and, if it hit, once its doubleword is in the cache.

  assign head_drained = drained != 4'd0;
  assign write_request = head_drained & entry_hit[head];
  assign write_way = entry_way[head];
  assign write_half = entry_address[head][0];
  assign write_row = entry_address[head][8:1];
  assign write_data = entry_data[head];
  assign leave = head_drained & (!entry_hit[head] | write_grant);

  assign drain_accept = drain_valid & (drained != used);
  assign drain_urgent = used[3] & write_request;

  // POINTERS AND COUNTS

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      drained <= '0;
    end else begin
      if (leave) begin
        head <= head + 3'd1;
      end

      if (allocate) begin
        tail <= tail + 3'd1;
      end

      used <= used + {3'd0, allocate} - {3'd0, leave};
      drained <= drained + {3'd0, drain_accept} - {3'd0, leave};
    end
  end

  // ENTRY STATE

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      clear_hits[entry] = !cache_on
                          || (clear_valid && entry_way[entry] == clear_way
                              && entry_address[entry][8:3] == clear_set);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_hit <= '0;
      entry_newest <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && tail == 3'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_hit[entry] <= allocate_hit & cache_on;
          entry_newest[entry] <= 1'b1;
        end else begin
          if (leave && head == 3'(entry)) begin
            entry_valid[entry] <= 1'b0;
          end

          if (clear_hits[entry]) begin
            entry_hit[entry] <= 1'b0;
          end

          if (allocate && lookup_equal[entry]) begin
            entry_newest[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // entry contents
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_load[entry] = (allocate && tail == 3'(entry)) || (merge_valid && merge_entry == 3'(entry));
      entry_data_next[entry] = merge_valid && merge_entry == 3'(entry) ? merged_data : allocate_data;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        address_clk;
    logic [1:0]  way;
    logic [32:0] address;
    logic [63:0] data;

    iex_clock_gate u_address_gate (
      .clk         (clk),
      .enable      ((allocate && tail == 3'(entry)) | gate_force),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      way <= allocate_way;
      address <= lookup_address;
    end

    iex_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_load[entry] | gate_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= entry_data_next[entry];
    end

    assign entry_way[entry] = way;
    assign entry_address[entry] = address;
    assign entry_data[entry] = data;
  end

endmodule
