// Self-checking top-level testbench of the issue and execute slice.
module iex_tb;

  import iex_model::*;
  import iex_programs::*;

  // CLOCKS AND RESETS

  real period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk phase against clk from the seed
  initial begin
    int phase;
    hclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase)) phase = 1;
    #(0.37 + 0.29 * real'(phase % 8));
    forever #1.25 hclk = ~hclk;
  end

  // DESIGN

  logic [2:0] dec_valid;
  logic [287:0] dec_op;
  logic dec_ready;
  logic rdr_valid;
  logic [63:0] rdr_target;
  logic cpx_disp_valid;
  logic [6:0] cpx_disp_func;
  logic [4:0] cpx_disp_rd;
  logic [63:0] cpx_disp_src1;
  logic [63:0] cpx_disp_src2;
  logic cpx_disp_credit;
  logic cpx_ret_valid;
  logic [4:0] cpx_ret_rd;
  logic [63:0] cpx_ret_data;
  logic cpx_ret_credit;
  logic mem_miss_valid;
  logic mem_miss_ready;
  logic [29:0] mem_miss_addr;
  logic mem_fill_valid;
  logic [127:0] mem_fill_data;
  logic mem_st_valid;
  logic [32:0] mem_st_addr;
  logic [7:0] mem_st_mask;
  logic [63:0] mem_st_data;
  logic mem_drain_valid;
  logic mem_tlb_req_valid;
  logic [26:0] mem_tlb_req_vpn;
  logic [36:0] mem_tlb_req_pc;
  logic mem_tlb_refill_valid;
  logic mem_tlb_refill_fault;
  logic [26:0] mem_tlb_refill_vpn;
  logic [23:0] mem_tlb_refill_ppn;
  logic mem_tlb_inval_valid;
  logic mem_tlb_inval_ack;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  iex dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .dec_valid(dec_valid),
    .dec_op(dec_op),
    .dec_ready(dec_ready),
    .rdr_valid(rdr_valid),
    .rdr_target(rdr_target),
    .cpx_disp_valid(cpx_disp_valid),
    .cpx_disp_func(cpx_disp_func),
    .cpx_disp_rd(cpx_disp_rd),
    .cpx_disp_src1(cpx_disp_src1),
    .cpx_disp_src2(cpx_disp_src2),
    .cpx_disp_credit(cpx_disp_credit),
    .cpx_ret_valid(cpx_ret_valid),
    .cpx_ret_rd(cpx_ret_rd),
    .cpx_ret_data(cpx_ret_data),
    .cpx_ret_credit(cpx_ret_credit),
    .mem_miss_valid(mem_miss_valid),
    .mem_miss_ready(mem_miss_ready),
    .mem_miss_addr(mem_miss_addr),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_data(mem_fill_data),
    .mem_st_valid(mem_st_valid),
    .mem_st_addr(mem_st_addr),
    .mem_st_mask(mem_st_mask),
    .mem_st_data(mem_st_data),
    .mem_drain_valid(mem_drain_valid),
    .mem_tlb_req_valid(mem_tlb_req_valid),
    .mem_tlb_req_vpn(mem_tlb_req_vpn),
    .mem_tlb_req_pc(mem_tlb_req_pc),
    .mem_tlb_refill_valid(mem_tlb_refill_valid),
    .mem_tlb_refill_fault(mem_tlb_refill_fault),
    .mem_tlb_refill_vpn(mem_tlb_refill_vpn),
    .mem_tlb_refill_ppn(mem_tlb_refill_ppn),
    .mem_tlb_inval_valid(mem_tlb_inval_valid),
    .mem_tlb_inval_ack(mem_tlb_inval_ack),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // BENCH STATE

  string test_name;
  random_source bench_random;       // neighbour timing
  random_source program_random;     // program generation
  test_plan plan;
  program_image code;
  page_table pages;
  reference_model model;
  bit [63:0] memory [bit [32:0]];   // physical memory behind the store buffer

  bit checking = 1'b0;              // compare port events with the model
  bit trace = 1'b0;                 // print every port event
  longint unsigned last_activity = 0;

  // core reset window as seen at the ports
  bit reset_seen = 1'b0;
  int reset_high_edges = 0;
  int reset_low_edges = 0;
  bit power_up = 1'b1;              // outputs are judged from the third edge of the first reset
  bit window_previous = 1'b0;
  bit window_now = 1'b0;
  longint unsigned first_cycle_after_reset = 0;
  realtime first_cycle_after_reset_time = 0;

  function automatic bit [63:0] memory_word(bit [32:0] doubleword);
    if (memory.exists(doubleword)) return memory[doubleword];
    return initial_word(doubleword);
  endfunction

  function automatic void memory_write(bit [32:0] doubleword, bit [7:0] mask, bit [63:0] data);
    bit [63:0] bits;
    bits = lane_bits(mask);
    memory[doubleword] = (memory_word(doubleword) & ~bits) | (data & bits);
  endfunction

  // FRONT END

  bit front_running = 1'b0;
  bit [38:0] fetch_pc = '0;
  int restart_wait = 0;
  bit gap_active = 1'b0;
  bit [38:0] gap_pc = '0;
  int gap_left = 0;
  bit gap_served = 1'b0;
  bit [38:0] gap_served_pc = '0;
  bit [38:0] slot_pc [3];
  int presented = 0;
  bit presented_blocked = 1'b0;     // nothing offered because of a redirect
  int bubble_percent = 0;
  int purge_requests = 0;
  int purge_seen = 0;
  bit [38:0] purge_pc = '0;

  // throughput window
  bit [38:0] window_first_pc = '0;
  bit [38:0] window_last_pc = '0;
  bit window_armed = 1'b0;
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  longint unsigned window_start_cycle = 0;
  longint unsigned window_end_cycle = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;
  longint unsigned window_accepted = 0;
  longint unsigned lost_redirect = 0;
  longint unsigned lost_miss = 0;
  longint unsigned lost_tlb = 0;
  longint unsigned lost_queue = 0;
  longint unsigned lost_fetch = 0;

  task automatic present();
    operation_t ops [3];
    bit [38:0] address;
    int limit;
    int count;
    bit [287:0] bundle;
    presented_blocked = 1'b0;
    if (!front_running || restart_wait > 0) begin
      if (restart_wait > 0) begin
        restart_wait--;
        presented_blocked = 1'b1;
      end
      presented = 0;
      dec_valid <= 3'b000;
      dec_op <= {3{96'h0}};
      return;
    end
    limit = 3;
    if (bubble_percent > 0 && bench_random.chance(bubble_percent)) limit = bench_random.below(3);
    address = fetch_pc;
    count = 0;
    for (int s = 0; s < limit; s++) begin
      if (code.stopped(address)) break;
      if (code.gaps.exists(address) && !(gap_served && gap_served_pc == address)) begin
        if (s > 0) break;
        if (!gap_active || gap_pc != address) begin
          gap_active = 1'b1;
          gap_pc = address;
          gap_left = code.gaps[address];
        end
        if (gap_left > 0) begin
          gap_left--;
          break;
        end
        gap_served = 1'b1;
        gap_served_pc = address;
      end
      ops[s] = code.fetch(address);
      slot_pc[s] = address;
      count++;
      address = code.predicted_next(address);
    end
    for (int s = 0; s < 3; s++) begin
      if (s < count) bundle[96*s +: 96] = ops[s];
      else bundle[96*s +: 96] = code.filler(address + 39'(4 * s));
    end
    presented = count;
    dec_valid <= 3'((4'd1 << count) - 4'd1);
    dec_op <= bundle;
  endtask

  task automatic front_end_step(bit miss_outstanding, bit tlb_outstanding);
    int accepted;
    accepted = 0;

    // Decode shares the core reset, so nothing moves from the first edge after rst_n falls.
    if (presented > 0 && dec_ready === 1'b1 && !window_now && !window_previous) accepted = presented;
    if (accepted > 0) begin
      if (trace) note($sformatf("accepted %0d from %h", accepted, slot_pc[0]));
      last_activity = cycle;
      for (int s = 0; s < accepted; s++) begin
        if (window_armed && !window_open && slot_pc[s] == window_first_pc) begin
          window_open = 1'b1;
          window_start_cycle = cycle - 1;
          window_start_time = $realtime;
        end
        if (window_open && !window_closed && slot_pc[s] == window_last_pc) begin
          window_closed = 1'b1;
          window_end_cycle = cycle - 1;
          window_end_time = $realtime;
        end
        if (window_open && !window_closed) window_accepted++;
      end
    end

    // slots lost in the window, by cause
    if (window_open && !window_closed && accepted < 3) begin
      if (presented_blocked || rdr_valid === 1'b1) lost_redirect += 3 - accepted;
      else if (miss_outstanding) lost_miss += 3 - accepted;
      else if (tlb_outstanding) lost_tlb += 3 - accepted;
      else if (presented > 0 && dec_ready !== 1'b1) lost_queue += 3 - accepted;
      else lost_fetch += 3 - accepted;
    end

    if (rdr_valid === 1'b1 && !window_now && !window_previous) begin
      if (trace) note($sformatf("redirect to %h", rdr_target));
      last_activity = cycle;
      if (checking) model.observe_redirect(rdr_target);
      fetch_pc = rdr_target[38:0];
      restart_wait = 3;
      gap_active = 1'b0;
      gap_served = 1'b0;
    end else if (purge_requests != purge_seen) begin
      purge_seen = purge_requests;
      fetch_pc = purge_pc;
      gap_active = 1'b0;
      gap_served = 1'b0;
    end else if (accepted > 0) begin
      fetch_pc = code.predicted_next(slot_pc[accepted - 1]);
    end
    present();
  endtask

  // MEMORY UNIT

  typedef struct {
    bit [32:0] address;
    bit [7:0] mask;
    bit [63:0] data;
    longint unsigned due;
  } buffered_store_t;

  buffered_store_t store_buffer [$];
  longint unsigned drain_cycles [$];     // visible cycles of drain pulses
  longint unsigned store_requests = 0;
  longint unsigned drains = 0;
  int drain_delay_low = 2;
  int drain_delay_high = 6;
  bit drains_held = 1'b0;
  bit drains_during_fill = 1'b0;         // hold drains until a fill has sent a beat

  int miss_ready_percent = 80;
  int fill_latency_low = 2;
  int fill_latency_high = 8;
  int beat_gap_percent = 20;
  bit fill_held = 1'b0;
  bit fill_hold_after_first_beat = 1'b0;
  bit fill_active = 1'b0;
  bit [29:0] fill_line;
  int fill_beat = 0;
  int fill_wait = 0;
  bit [127:0] fill_beats [4];
  longint unsigned miss_accepts = 0;
  longint unsigned beats_sent = 0;
  longint unsigned last_beat_cycle = 0;
  bit miss_pending = 1'b0;
  bit [29:0] miss_pending_line;

  int tlb_latency_low = 2;
  int tlb_latency_high = 8;
  int tlb_hold_cycles = 0;               // answer delay for the next request
  bit tlb_outstanding = 1'b0;
  bit [26:0] tlb_vpn;
  bit [36:0] tlb_pc;
  int tlb_wait = 0;
  bit tlb_purged = 1'b0;
  longint unsigned tlb_requests_seen = 0;
  bit tlb_window = 1'b0;                 // dec_ready must stay low
  longint unsigned tlb_window_end = 0;
  bit redirect_expected = 1'b0;
  longint unsigned redirect_expected_cycle = 0;

  bit inval_request = 1'b0;
  longint unsigned inval_acks = 0;
  longint unsigned inval_ack_cycle = 0;

  task automatic memory_reset();
    foreach (store_buffer[i]) memory_write(store_buffer[i].address, store_buffer[i].mask, store_buffer[i].data);
    store_buffer.delete();
    drain_cycles.delete();
    store_requests = 0;
    drains = 0;
    fill_active = 1'b0;
    miss_pending = 1'b0;
    tlb_outstanding = 1'b0;
    tlb_window = 1'b0;
    redirect_expected = 1'b0;
    mem_fill_valid <= 1'b0;
    mem_drain_valid <= 1'b0;
    mem_tlb_refill_valid <= 1'b0;
    mem_tlb_inval_valid <= 1'b0;
    inval_request = 1'b0;
  endtask

  function automatic int drains_up_to(longint unsigned visible);
    int count;
    count = int'(drains) - drain_cycles.size();
    foreach (drain_cycles[i]) if (drain_cycles[i] <= visible) count++;
    return count;
  endfunction

  task automatic memory_step();
    bit [29:0] line;
    int outstanding;

    // miss requests
    if (miss_pending && mem_miss_valid !== 1'b1) fail("mem_miss_valid fell before the request was accepted");
    if (miss_pending && mem_miss_addr !== miss_pending_line) begin
      fail($sformatf("mem_miss_addr changed from %h to %h while waiting", miss_pending_line, mem_miss_addr));
    end
    miss_pending = 1'b0;
    if (mem_miss_valid === 1'b1) begin
      last_activity = cycle;
      line = mem_miss_addr;
      foreach (store_buffer[i]) begin
        if (store_buffer[i].address[32:3] == line) begin
          fail($sformatf("miss request for line %h while a store to %h is not drained", line, store_buffer[i].address));
        end
      end
      if (fill_active) fail($sformatf("miss request for line %h while a fill is outstanding", line));
      if (mem_miss_ready) begin
        if (trace) note($sformatf("miss request line %h", line));
        miss_accepts++;
        if (checking) model.observe_miss(line);
        fill_active = 1'b1;
        fill_line = line;
        fill_beat = 0;
        fill_wait = bench_random.between(fill_latency_low, fill_latency_high) - 1;
        for (int b = 0; b < 4; b++) begin
          fill_beats[b] = {memory_word({line, 3'(2 * b + 1)}), memory_word({line, 3'(2 * b)})};
        end
      end else begin
        miss_pending = 1'b1;
        miss_pending_line = line;
      end
    end
    mem_miss_ready <= bench_random.chance(miss_ready_percent);

    // fill beats
    mem_fill_valid <= 1'b0;
    if (fill_active) begin
      last_activity = cycle;
      if (fill_held || (fill_hold_after_first_beat && fill_beat == 1)) begin
      end else if (fill_wait > 0) begin
        fill_wait--;
      end else begin
        mem_fill_valid <= 1'b1;
        mem_fill_data <= fill_beats[fill_beat];
        fill_beat++;
        beats_sent++;
        last_beat_cycle = cycle;
        fill_wait = bench_random.chance(beat_gap_percent) ? bench_random.between(1, 3) : 0;
        if (fill_beat == 4) fill_active = 1'b0;
      end
    end

    // store requests
    if (mem_st_valid === 1'b1) begin
      if (trace) note($sformatf("store request %h mask %h data %h", mem_st_addr, mem_st_mask, mem_st_data));
      last_activity = cycle;
      store_requests++;
      store_buffer.push_back('{address: mem_st_addr, mask: mem_st_mask, data: mem_st_data,
                               due: cycle + longint'(bench_random.between(drain_delay_low, drain_delay_high))});
      outstanding = int'(store_requests) - drains_up_to(cycle - 1);
      if (outstanding > TRACKER_ENTRIES) begin
        fail($sformatf("%0d stores sent and not drained", outstanding));
      end
      if (checking) model.observe_store(mem_st_addr, mem_st_mask, mem_st_data);
    end

    // drains, oldest first
    mem_drain_valid <= 1'b0;
    if (store_buffer.size() > 0) begin
      last_activity = cycle;
      if (!drains_held && !(drains_during_fill && !(fill_active && fill_beat > 0)) && cycle >= store_buffer[0].due) begin
        memory_write(store_buffer[0].address, store_buffer[0].mask, store_buffer[0].data);
        void'(store_buffer.pop_front());
        mem_drain_valid <= 1'b1;
        drains++;
        drain_cycles.push_back(cycle);
        if (drain_cycles.size() > 64) void'(drain_cycles.pop_front());
      end
    end

    // TLB requests
    if (redirect_expected && cycle == redirect_expected_cycle) begin
      redirect_expected = 1'b0;
      if (rdr_valid !== 1'b1) fail("no redirect in the cycle after a TLB refill");
    end
    if (tlb_window) begin
      if (dec_ready !== 1'b0) fail("dec_ready high while a TLB request is outstanding");
      if (cycle >= tlb_window_end) tlb_window = 1'b0;
    end
    if (mem_tlb_req_valid === 1'b1) begin
      if (trace) note($sformatf("TLB request vpn %h pc %h", mem_tlb_req_vpn, {mem_tlb_req_pc, 2'b00}));
      last_activity = cycle;
      if (tlb_outstanding) fail("a second TLB request while one is outstanding");
      tlb_requests_seen++;
      if (checking) model.observe_tlb_request(mem_tlb_req_vpn, mem_tlb_req_pc);
      tlb_outstanding = 1'b1;
      tlb_vpn = mem_tlb_req_vpn;
      tlb_pc = mem_tlb_req_pc;
      tlb_purged = 1'b0;
      tlb_wait = tlb_hold_cycles > 0 ? tlb_hold_cycles : bench_random.between(tlb_latency_low, tlb_latency_high) - 1;
      tlb_hold_cycles = 0;
      tlb_window = 1'b1;
      tlb_window_end = 64'hFFFF_FFFF_FFFF_FFFF;
    end

    // TLB answers, a fault only after decode has been purged
    mem_tlb_refill_valid <= 1'b0;
    if (tlb_outstanding) begin
      last_activity = cycle;
      if (tlb_wait > 0) begin
        tlb_wait--;
      end else if (pages.faults(tlb_vpn) && !tlb_purged) begin
        if (!code.handlers.exists({tlb_pc, 2'b00})) fail($sformatf("fault at %h without a handler", {tlb_pc, 2'b00}));
        purge_pc = code.handlers[{tlb_pc, 2'b00}];
        purge_requests++;
        tlb_purged = 1'b1;
        tlb_wait = 2;
      end else begin
        mem_tlb_refill_valid <= 1'b1;
        mem_tlb_refill_vpn <= tlb_vpn;
        mem_tlb_refill_fault <= pages.faults(tlb_vpn);
        mem_tlb_refill_ppn <= pages.faults(tlb_vpn) ? 24'h0 : pages.physical[tlb_vpn];
        tlb_outstanding = 1'b0;
        tlb_window_end = cycle + 1;
        if (!pages.faults(tlb_vpn)) begin
          redirect_expected = 1'b1;
          redirect_expected_cycle = cycle + 2;
        end
      end
    end

    // invalidate-all
    if (mem_tlb_inval_ack === 1'b1) begin
      last_activity = cycle;
      if (mem_tlb_inval_valid !== 1'b1) fail("mem_tlb_inval_ack without a request");
      inval_acks++;
      inval_ack_cycle = cycle - 1;
      inval_request = 1'b0;
    end
    mem_tlb_inval_valid <= inval_request;
  endtask

  // COMPLEX UNIT

  typedef struct {
    bit [4:0] rd;
    bit [63:0] data;
    longint unsigned due;
  } complex_job_t;

  complex_job_t complex_jobs [$];
  longint unsigned credit_due [$];
  longint unsigned credit_pulses [$];     // visible cycles of credit pulses
  longint unsigned ret_credit_expected [$];
  longint unsigned dispatches = 0;
  longint unsigned credits_returned = 0;
  longint unsigned dispatch_cycle [int];
  int complex_latency_low = 2;
  int complex_latency_high = 6;
  int credit_delay_low = 0;
  int credit_delay_high = 3;
  int credits_to_withhold = 0;
  int credits_withheld = 0;
  bit release_withheld = 1'b0;
  bit reorder_returns = 1'b1;

  task automatic complex_reset();
    complex_jobs.delete();
    credit_due.delete();
    credit_pulses.delete();
    ret_credit_expected.delete();
    dispatches = 0;
    credits_returned = 0;
    credits_withheld = 0;
    credits_to_withhold = 0;
    cpx_ret_valid <= 1'b0;
    cpx_disp_credit <= 1'b0;
  endtask

  function automatic int credits_up_to(longint unsigned visible);
    int count;
    count = int'(credits_returned) - credit_pulses.size();
    foreach (credit_pulses[i]) if (credit_pulses[i] <= visible) count++;
    return count;
  endfunction

  task automatic complex_step();
    int pick;
    int ready;

    // dispatches
    if (cpx_disp_valid === 1'b1) begin
      if (trace) note($sformatf("dispatch func %h rd %0d src1 %h src2 %h", cpx_disp_func, cpx_disp_rd, cpx_disp_src1, cpx_disp_src2));
      last_activity = cycle;
      dispatches++;
      dispatch_cycle[int'(cpx_disp_func)] = cycle - 1;
      if (int'(dispatches) - credits_up_to(cycle - 5) > CPX_CREDITS) begin
        fail($sformatf("dispatch %0d with only %0d credits returned before its issue", dispatches, credits_up_to(cycle - 5)));
      end
      if (checking) model.observe_dispatch(cpx_disp_func, cpx_disp_rd, cpx_disp_src1, cpx_disp_src2);
      complex_jobs.push_back('{rd: cpx_disp_rd, data: complex_result(cpx_disp_func, cpx_disp_src1, cpx_disp_src2),
                               due: cycle + longint'(bench_random.between(complex_latency_low, complex_latency_high))});
      if (credits_to_withhold > 0) begin
        credits_to_withhold--;
        credits_withheld++;
      end else begin
        credit_due.push_back(cycle + longint'(bench_random.between(credit_delay_low, credit_delay_high)));
      end
    end

    // result credits, one cycle after each result
    if (ret_credit_expected.size() > 0 && ret_credit_expected[0] == cycle) begin
      void'(ret_credit_expected.pop_front());
      if (cpx_ret_credit !== 1'b1) fail("no cpx_ret_credit one cycle after cpx_ret_valid");
    end else if (cpx_ret_credit === 1'b1 && !window_previous) begin
      fail("cpx_ret_credit without a result");
    end

    // results, in any order
    cpx_ret_valid <= 1'b0;
    ready = 0;
    foreach (complex_jobs[i]) if (complex_jobs[i].due <= cycle) ready++;
    if (ready > 0) begin
      last_activity = cycle;
      pick = reorder_returns ? bench_random.below(ready) : 0;
      foreach (complex_jobs[i]) begin
        if (complex_jobs[i].due <= cycle) begin
          if (pick == 0) begin
            cpx_ret_valid <= 1'b1;
            cpx_ret_rd <= complex_jobs[i].rd;
            cpx_ret_data <= complex_jobs[i].data;
            ret_credit_expected.push_back(cycle + 2);
            complex_jobs.delete(i);
            break;
          end
          pick--;
        end
      end
    end else if (complex_jobs.size() > 0) begin
      last_activity = cycle;
    end

    // dispatch credits
    if (release_withheld) begin
      release_withheld = 1'b0;
      repeat (credits_withheld) credit_due.push_back(cycle);
      credits_withheld = 0;
    end
    cpx_disp_credit <= 1'b0;
    if (credit_due.size() > 0) begin
      last_activity = cycle;
      if (credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        cpx_disp_credit <= 1'b1;
        credits_returned++;
        credit_pulses.push_back(cycle);
        if (credit_pulses.size() > 16) void'(credit_pulses.pop_front());
      end
    end
  endtask

  // CORE CYCLE

  task automatic check_reset_outputs();
    if (dec_ready !== 1'b0 || rdr_valid !== 1'b0 || cpx_disp_valid !== 1'b0 || cpx_ret_credit !== 1'b0 ||
        mem_miss_valid !== 1'b0 || mem_st_valid !== 1'b0 || mem_tlb_req_valid !== 1'b0 || mem_tlb_inval_ack !== 1'b0) begin
      fail($sformatf("outputs not low during core reset: dec_ready %b rdr %b disp %b ret_credit %b miss %b st %b tlb %b ack %b",
                     dec_ready, rdr_valid, cpx_disp_valid, cpx_ret_credit, mem_miss_valid, mem_st_valid,
                     mem_tlb_req_valid, mem_tlb_inval_ack));
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    // reset window, from the first edge after rst_n falls to the first cycle after the reset
    if (window_previous && !(power_up && reset_low_edges < 3)) check_reset_outputs();
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      reset_high_edges = 0;
      if (reset_low_edges < 1000) reset_low_edges++;
    end else begin
      if (reset_high_edges < 1000) reset_high_edges++;
      if (reset_high_edges == 3) power_up = 1'b0;
      reset_low_edges = 0;
    end

    // an operation offered in the first cycle after a reset is accepted in the next
    if (reset_seen && !power_up && reset_high_edges == 4 && presented > 0 && dec_ready !== 1'b1) begin
      fail("dec_ready low in the second cycle after the core reset");
    end
    window_now = reset_seen && reset_high_edges <= 2;
    if (reset_seen && reset_high_edges == 2) begin
      first_cycle_after_reset = cycle;
      first_cycle_after_reset_time = $realtime;
    end

    if (window_now) begin
      if (rst_n !== 1'b1 && !power_up) begin
        memory_reset();
        complex_reset();
      end
      if (window_previous && dec_ready === 1'b1 && presented > 0) fail("an operation accepted during core reset");
      front_end_step(1'b0, 1'b0);
      if (rst_n !== 1'b1) begin
        // stray pulses on inputs that the reset ignores
        mem_miss_ready <= bench_random.chance(50);
        mem_fill_valid <= bench_random.chance(30);
        mem_drain_valid <= bench_random.chance(30);
        mem_tlb_refill_valid <= bench_random.chance(30);
        mem_tlb_refill_fault <= bench_random.chance(50);
        mem_tlb_inval_valid <= bench_random.chance(30);
        cpx_ret_valid <= bench_random.chance(30);
        cpx_ret_rd <= 5'(bench_random.below(32));
        cpx_disp_credit <= bench_random.chance(30);
      end else begin
        memory_step();
        complex_step();
      end
    end else begin
      if (dec_ready === 1'b1 && rdr_valid === 1'b1) fail("dec_ready high in a redirect cycle");
      memory_step();
      complex_step();
      front_end_step(fill_active || miss_pending || mem_miss_valid === 1'b1, tlb_outstanding);
    end
    if (store_buffer.size() > 0 || fill_active || tlb_outstanding || complex_jobs.size() > 0) last_activity = cycle;
    window_previous = window_now;
  end

  // AHB MASTER

  int ahb_requests = 0;
  int ahb_completions = 0;
  bit ahb_request_write;
  bit [7:0] ahb_request_address;
  bit [31:0] ahb_request_data;
  bit [2:0] ahb_request_size;
  bit ahb_request_idle;
  bit [31:0] ahb_result_data;
  bit ahb_result_error;
  bit ahb_result_aborted;
  realtime ahb_result_start;
  realtime ahb_result_end;
  int ahb_state = 0;
  bit ahb_error_first = 1'b0;
  int ahb_wait = 0;
  bit ahb_reset_previous = 1'b0;
  realtime ahb_start_time;

  always @(posedge hclk) begin
    if (ahb_reset_previous && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("AHB outputs not ready and OKAY during hresetn");
    end
    ahb_reset_previous = hresetn !== 1'b1;
    if (hresetn !== 1'b1) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'd0;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= 8'd0;
      ahb_hsize <= 3'b010;
      if (ahb_state != 0) begin
        ahb_result_aborted = 1'b1;
        ahb_result_error = 1'b0;
        ahb_result_end = $realtime;
        ahb_state = 0;
        ahb_completions++;
      end
    end else begin
      case (ahb_state)
        0: begin
          if (ahb_requests != ahb_completions) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= ahb_request_idle ? 2'd0 : 2'd2;
            ahb_haddr <= ahb_request_address;
            ahb_hwrite <= ahb_request_write;
            ahb_hsize <= ahb_request_size;
            ahb_result_aborted = 1'b0;
            ahb_start_time = $realtime;
            ahb_state = 1;
          end
        end
        1: begin
          if (ahb_hreadyout === 1'b1) begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'd0;
            ahb_hwdata <= ahb_request_data;
            ahb_error_first = 1'b0;
            ahb_wait = 0;
            ahb_state = 2;
          end
        end
        default: begin
          if (ahb_request_idle) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("IDLE transfer without a zero-wait OKAY");
            ahb_result_error = 1'b0;
            ahb_result_start = ahb_start_time;
            ahb_result_end = $realtime;
            ahb_state = 0;
            ahb_completions++;
          end else if (ahb_hreadyout === 1'b1) begin
            if (ahb_hresp === 1'b1 && !ahb_error_first) fail("ERROR response without its first cycle");
            if (ahb_hresp !== 1'b1 && ahb_error_first) fail("ERROR response that ends OKAY");
            ahb_result_data = ahb_hrdata;
            ahb_result_error = ahb_hresp === 1'b1;
            ahb_result_start = ahb_start_time;
            ahb_result_end = $realtime;
            ahb_state = 0;
            ahb_completions++;
          end else begin
            if (ahb_hresp === 1'b1) ahb_error_first = 1'b1;
            else if (ahb_error_first) fail("ERROR response whose second cycle is not ready");
            ahb_wait++;
            if (ahb_wait > 400) fail("AHB transfer does not complete");
          end
        end
      endcase
    end
  end

  // AHB ACCESS FROM THE SEQUENCES

  typedef struct {
    bit [7:0] address;
    bit [31:0] data;
    bit error;
    bit aborted;
    realtime start;
    realtime finish;
  } ahb_record_t;

  ahb_record_t ahb_log [$];
  bit ahb_background = 1'b0;
  bit ahb_background_running = 1'b0;

  task automatic ahb_transfer(bit write, bit [7:0] address, bit [31:0] data, bit [2:0] size, bit idle,
                              output ahb_record_t record);
    @(negedge hclk);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = data;
    ahb_request_size = size;
    ahb_request_idle = idle;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
    record.address = address;
    record.data = ahb_result_data;
    record.error = ahb_result_error;
    record.aborted = ahb_result_aborted;
    record.start = ahb_result_start;
    record.finish = ahb_result_end;
    if (trace) note($sformatf("AHB %s %h data %h error %b aborted %b", write ? "write" : "read", address,
                              write ? data : record.data, record.error, record.aborted));
  endtask

  task automatic register_read(bit [7:0] address, output bit [31:0] data);
    ahb_record_t record;
    ahb_transfer(1'b0, address, 32'd0, 3'b010, 1'b0, record);
    if (record.error || record.aborted) fail($sformatf("AHB read of %h answered ERROR", address));
    data = record.data;
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] data);
    ahb_record_t record;
    ahb_transfer(1'b1, address, data, 3'b010, 1'b0, record);
    if (record.error || record.aborted) fail($sformatf("AHB write of %h answered ERROR", address));
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] care = 32'hFFFF_FFFF);
    bit [31:0] data;
    register_read(address, data);
    if ((data & care) != (expected & care)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, care));
    end
  endtask

  task automatic expect_error(bit write, bit [7:0] address, bit [2:0] size);
    ahb_record_t record;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, record);
    if (!record.error) fail($sformatf("AHB access to %h size %0d answered OKAY, expected ERROR", address, size));
  endtask

  // reads of CTRL and STATUS in turn, logged with their times
  initial begin
    ahb_record_t record;
    forever begin
      wait (ahb_background);
      ahb_background_running = 1'b1;
      while (ahb_background) begin
        ahb_transfer(1'b0, ahb_log.size() % 2 == 0 ? 8'h00 : 8'h04, 32'd0, 3'b010, 1'b0, record);
        ahb_log.push_back(record);
      end
      ahb_background_running = 1'b0;
    end
  end

  task automatic stop_background();
    ahb_background = 1'b0;
    wait (!ahb_background_running);
  endtask

  task automatic expect_parity_counts();
    for (int w = 0; w < 4; w++) expect_register(8'h10 + 8'(4 * w), 32'(model.cache.errors[w]));
  endtask

  // SEQUENCE HELPERS

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit busy();
    return store_buffer.size() > 0 || fill_active || miss_pending || tlb_outstanding || complex_jobs.size() > 0 ||
           credit_due.size() > 0;
  endfunction

  // wait until nothing has moved at the ports for a while
  task automatic wait_quiet(int quiet, string where);
    longint unsigned limit;
    limit = cycle + 50000;
    last_activity = cycle;
    forever begin
      @(negedge clk);
      if (!busy() && cycle - last_activity >= longint'(quiet)) break;
      if (cycle > limit) fail($sformatf("the slice does not go quiet %s", where));
    end
  endtask

  // at a pause everything before it has completed and been checked
  task automatic settle(string where);
    wait_quiet(40, where);
    if (!code.stopped(fetch_pc)) begin
      fail($sformatf("the slice stopped %s with fetch at %h, not at a pause (model at %h)", where, fetch_pc, model.pc));
    end
    if (checking) model.settle();
    if (checking && model.pc != fetch_pc) begin
      fail($sformatf("model stops at %h but fetch at %h %s", model.pc, fetch_pc, where));
    end
  endtask

  task automatic release_pause(int index);
    @(negedge clk);
    code.release_pause(plan.pauses[index]);
  endtask

  task automatic start_plan(test_plan next);
    plan = next;
    code = plan.code;
    pages = plan.pages;
    model = new(code, pages);
    model.pc = plan.entry;
    @(negedge clk);
    fetch_pc = plan.entry;
    restart_wait = 0;
    gap_active = 1'b0;
    gap_served = 1'b0;
    front_running = 1'b1;
    checking = 1'b1;
  endtask

  task automatic wait_until(ref longint unsigned counter, input longint unsigned target, input int limit, input string what);
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    while (counter < target) begin
      @(negedge clk);
      if (cycle > deadline) fail($sformatf("timeout waiting for %s", what));
    end
  endtask

  // dump, then four complex dispatches with no credit back and a fifth that waits for one
  task automatic finish_test(string where);
    longint unsigned earlier;
    settle($sformatf("before the credit check (%s)", where));
    credits_to_withhold = 5;
    earlier = dispatches;
    @(negedge clk);
    code.release_pause(plan.probe);
    wait_until(dispatches, earlier + 4, 200, "four dispatches with four credits");
    cycles(40);
    if (dispatches != earlier + 4) fail("a fifth dispatch with every credit taken");
    release_withheld = 1'b1;
    wait_until(dispatches, earlier + 5, 200, "the dispatch after a returned credit");
    wait_quiet(40, "at the end");
    if (!code.halts.exists(fetch_pc)) fail($sformatf("fetch ends at %h, not at the end of the program", fetch_pc));
    model.settle();
    if (!code.halts.exists(model.pc)) fail($sformatf("model ends at %h, not at the end of the program", model.pc));
    @(posedge clk);
    #0.1;
    if (dec_ready !== 1'b1) fail("dec_ready low at the end with the queue drained");
  endtask

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // core reset at a time that is not aligned to the clock
  task automatic core_reset(int low_cycles, bit [38:0] restart);
    realtime offset;
    offset = period_ns * (0.1 + 0.8 * real'(bench_random.below(1000)) / 1000.0);
    @(posedge clk);
    #(offset);
    checking = 1'b0;
    rst_n = 1'b0;
    fetch_pc = restart;
    restart_wait = 0;
    gap_active = 1'b0;
    gap_served = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    model.reset_state();
    model.memory.delete();
    foreach (memory[a]) model.memory[a] = memory[a];
    model.pc = restart;
    checking = 1'b1;
  endtask

  // TESTS

  task automatic test_workload();
    real ipc;
    bit [31:0] status;
    start_plan(build_workload(program_random, 1500));
    complex_latency_low = 3;
    complex_latency_high = 5;
    credit_delay_high = 1;
    drain_delay_low = 2;
    drain_delay_high = 5;
    miss_ready_percent = 100;
    reorder_returns = 1'b0;
    settle("after the warm-up");

    window_first_pc = plan.marks["body"];
    window_last_pc = plan.marks["tail"];
    window_armed = 1'b1;
    release_pause(0);
    settle("after the sustained workload");
    if (!window_closed) fail("the throughput window did not close");
    ipc = real'(plan.numbers["body_operations"]) / real'(window_end_cycle - window_start_cycle);
    $display("workload: %0d operations in %0d cycles, %0d accepted", plan.numbers["body_operations"],
             window_end_cycle - window_start_cycle, window_accepted);
    print_figure("ipc", ipc);
    if (ipc < 2.4) fail($sformatf("sustained throughput %0.3f operations a cycle, below 2.4", ipc));
    print_figure("slots_lost_redirect", real'(lost_redirect));
    print_figure("slots_lost_wrong_path", real'(window_accepted) - real'(plan.numbers["body_operations"]));
    print_figure("slots_lost_queue_full", real'(lost_queue));
    print_figure("slots_lost_miss", real'(lost_miss));
    print_figure("slots_lost_tlb", real'(lost_tlb));
    print_figure("slots_lost_fetch", real'(lost_fetch));
    print_figure("load_start_ns", window_start_time);
    print_figure("load_end_ns", window_end_time);

    // idle with a load miss outstanding
    fill_held = 1'b1;
    release_pause(1);
    wait_until(miss_accepts, miss_accepts + 1, 500, "the idle miss request");
    register_read(8'h04, status);
    if (!status[1]) fail("STATUS does not show the outstanding miss");
    cycles(40);
    print_figure("idle_miss_start_ns", $realtime);
    cycles(600);
    print_figure("idle_miss_end_ns", $realtime);
    fill_held = 1'b0;
    settle("after the idle miss");
    release_pause(2);
    finish_test("workload");

    // idle with nothing outstanding
    cycles(20);
    print_figure("idle_start_ns", $realtime);
    cycles(600);
    print_figure("idle_end_ns", $realtime);
  endtask

  task automatic test_load_to_use();
    int worst;
    int measured;
    start_plan(build_load_to_use(program_random));
    complex_latency_low = 3;
    complex_latency_high = 3;
    credit_delay_high = 0;
    settle("after the warm-up");
    for (int k = 0; k < 6; k++) begin
      release_pause(k);
      settle($sformatf("after load-to-use case %0d", k));
    end
    worst = 0;
    for (int k = 0; k < 6; k++) begin
      if (!dispatch_cycle.exists(8'h40 + k) || !dispatch_cycle.exists(8'h60 + k)) fail("load-to-use marker not dispatched");
      measured = int'(dispatch_cycle[8'h60 + k] - dispatch_cycle[8'h40 + k]);
      $display("load-to-use case %0d: %0d cycles", k, measured);
      if (measured > worst) worst = measured;
    end
    $display("FIGURE load_to_use_cycles %0d", worst);
    if (worst > 5) fail($sformatf("load-to-use of %0d cycles, above 5", worst));
    release_pause(6);
    finish_test("load_to_use");
  endtask

  task automatic test_miss();
    start_plan(build_miss(program_random));
    fill_latency_low = 4;
    fill_latency_high = 12;
    for (int k = 0; k < plan.pauses.size(); k++) begin
      settle($sformatf("at miss pause %0d", k));
      release_pause(k);
    end
    finish_test("miss");
  endtask

  task automatic test_drain();
    longint unsigned earlier;
    start_plan(build_drain(program_random));
    settle("after the warm-up");

    // slow drains make the miss wait for the store in its line and the load for its doubleword
    drain_delay_low = 20;
    drain_delay_high = 30;
    release_pause(0);
    settle("after the tracked-store cases");

    // with drains held exactly eight stores leave
    drain_delay_low = 1;
    drain_delay_high = 3;
    drains_held = 1'b1;
    earlier = store_requests;
    release_pause(1);
    wait_until(store_requests, earlier + 8, 300, "eight store requests");
    cycles(60);
    if (store_requests != earlier + 8) fail($sformatf("%0d stores sent with drains held", store_requests - earlier));
    drains_held = 1'b0;
    settle("after the full tracker");

    // drains land between the beats of a fill that replaces a tracked way
    release_pause(2);
    settle("after filling set 13");
    beat_gap_percent = 100;
    for (int round = 0; round < 2; round++) begin
      drains_during_fill = 1'b1;
      release_pause(3 + 2 * round);
      settle($sformatf("after eviction round %0d", round));
      drains_during_fill = 1'b0;
      release_pause(4 + 2 * round);
      settle($sformatf("after the loads of round %0d", round));
    end
    beat_gap_percent = 20;
    release_pause(7);
    finish_test("drain");
  endtask

  task automatic test_branch();
    start_plan(build_branch(program_random));
    for (int k = 0; k < plan.pauses.size(); k++) begin
      settle($sformatf("at branch pause %0d", k));
      release_pause(k);
    end
    finish_test("branch");
  endtask

  task automatic test_credits();
    longint unsigned earlier;
    start_plan(build_credits(program_random));
    complex_latency_low = 20;
    complex_latency_high = 30;
    settle("after the warm-up");

    // one credit left for the mispredicted bundles
    credits_to_withhold = 3;
    release_pause(0);
    settle("after three dispatches");
    release_pause(1);
    settle("after the cancel in the same bundle");
    release_pause(2);
    settle("after the cancel in the next bundle");
    release_withheld = 1'b1;
    cycles(5);

    // credits at zero
    complex_latency_low = 2;
    complex_latency_high = 4;
    credits_to_withhold = 4;
    earlier = dispatches;
    release_pause(3);
    wait_until(dispatches, earlier + 4, 200, "four dispatches");
    cycles(50);
    if (dispatches != earlier + 4) fail("a dispatch with no credit");
    release_withheld = 1'b1;
    wait_until(dispatches, earlier + 5, 200, "the dispatch after a returned credit");
    finish_test("credits");
  endtask

  task automatic test_tlb();
    bit [31:0] status;
    longint unsigned earlier;
    start_plan(build_tlb(program_random));
    settle("after the warm-up");
    release_pause(0);
    settle("after the TLB misses with younger operations");

    // a held refill keeps decode refused and shows in STATUS
    earlier = tlb_requests_seen;
    tlb_hold_cycles = 60;
    release_pause(1);
    wait_until(tlb_requests_seen, earlier + 1, 300, "the TLB request");
    register_read(8'h04, status);
    if (!status[2]) fail("STATUS does not show the outstanding TLB request");
    settle("after the held refill");

    // faults answered late, after decode has offered the old path
    tlb_latency_low = 30;
    tlb_latency_high = 40;
    release_pause(2);
    settle("after the faults");
    tlb_latency_low = 2;
    tlb_latency_high = 8;

    // changed mapping
    release_pause(3);
    settle("before the remap");
    pages.map(data_page(6)[38:12], data_frame(9));
    earlier = inval_acks;
    @(negedge clk);
    inval_request = 1'b1;
    wait_until(inval_acks, earlier + 1, 200, "the invalidate acknowledge");
    model.tlb_clear();
    release_pause(4);
    settle("after the remap");

    // invalidate while a miss holds a translated load behind it
    fill_held = 1'b1;
    earlier = miss_accepts;
    release_pause(5);
    wait_until(miss_accepts, earlier + 1, 300, "the miss before the invalidate");
    earlier = inval_acks;
    @(negedge clk);
    inval_request = 1'b1;
    cycles(30);
    if (inval_acks != earlier) fail("invalidate acknowledged while a miss is outstanding");
    fill_held = 1'b0;
    wait_until(inval_acks, earlier + 1, 200, "the invalidate acknowledge");
    if (inval_ack_cycle <= last_beat_cycle) fail("invalidate acknowledged before the fill ended");
    finish_test("tlb");
  endtask

  task automatic test_cache_off();
    bit [31:0] status;
    int polls;
    start_plan(build_cache_off(program_random));
    settle("after the warm-up");
    register_write(8'h00, 32'h2);
    model.cache_enable = 1'b0;
    expect_register(8'h00, 32'h2);
    release_pause(0);
    settle("with the cache off");
    register_write(8'h00, 32'h3);
    model.cache_enable = 1'b1;
    model.cache.walk();
    polls = 0;
    do begin
      register_read(8'h04, status);
      polls++;
      if (polls > 50) fail("the tag-clear walk does not end");
    end while (status[0]);
    release_pause(1);
    finish_test("cache_off");
  endtask

  task automatic test_parity();
    ahb_record_t record;
    longint unsigned earlier;
    start_plan(build_parity(program_random));
    settle("after the warm-up");

    // register map and responses
    expect_register(8'h00, 32'h3);
    expect_register(8'h04, 32'h0);
    for (int w = 0; w < 4; w++) expect_register(8'h10 + 8'(4 * w), 32'h0);
    expect_error(1'b0, 8'h08, 3'b010);
    expect_error(1'b1, 8'h0C, 3'b010);
    expect_error(1'b0, 8'h20, 3'b010);
    expect_error(1'b0, 8'hFC, 3'b010);
    expect_error(1'b0, 8'h00, 3'b001);
    expect_error(1'b1, 8'h00, 3'b000);
    expect_error(1'b0, 8'h02, 3'b010);
    ahb_transfer(1'b0, 8'h00, 32'd0, 3'b010, 1'b1, record);
    register_write(8'h04, 32'hFFFF_FFFF);
    expect_register(8'h04, 32'h0);
    register_write(8'h00, 32'hFFFF_FFF3);
    expect_register(8'h00, 32'h3);

    // armed at rest, so only the victim's invalid write is corrupted
    register_write(8'h00, 32'h7);
    expect_register(8'h00, 32'h7);
    model.cache.inject_armed = 1'b1;
    release_pause(0);
    settle("after the injection at rest");
    expect_register(8'h00, 32'h3);
    expect_parity_counts();

    // armed during the fill, so the valid tag write is corrupted, counted once and refilled in place
    model.cache.inject_in_next_fill = 1'b1;
    fill_hold_after_first_beat = 1'b1;
    earlier = beats_sent;
    release_pause(1);
    wait_until(beats_sent, earlier + 1, 300, "the first beat");
    register_write(8'h00, 32'h7);
    expect_register(8'h00, 32'h7);
    fill_hold_after_first_beat = 1'b0;
    settle("after the corrupted fill");
    expect_register(8'h00, 32'h3);
    expect_parity_counts();
    release_pause(2);
    settle("after the store and eviction");
    expect_parity_counts();
    for (int w = 0; w < 4; w++) begin
      register_write(8'h10 + 8'(4 * w), 32'h0);
      model.cache.errors[w] = 0;
    end
    expect_parity_counts();

    // checking off during a corrupted fill, then on
    register_write(8'h00, 32'h1);
    model.parity_check = 1'b0;
    model.cache.inject_in_next_fill = 1'b1;
    fill_hold_after_first_beat = 1'b1;
    earlier = beats_sent;
    release_pause(3);
    wait_until(beats_sent, earlier + 1, 300, "the first beat");
    register_write(8'h00, 32'h5);
    fill_hold_after_first_beat = 1'b0;
    settle("after the fill with checking off");
    expect_register(8'h00, 32'h1);
    expect_parity_counts();

    // A store to another line of the set finds the error with injection armed. The job's invalid
    // write is corrupted too, and its second read of the set counts the error again.
    register_write(8'h00, 32'h7);
    model.parity_check = 1'b1;
    model.cache.inject_armed = 1'b1;
    release_pause(4);
    settle("after the store beside the corrupted line");
    expect_register(8'h00, 32'h3);
    expect_parity_counts();
    release_pause(5);
    settle("after checking on");
    expect_parity_counts();

    // armed, then disarmed
    register_write(8'h00, 32'h7);
    register_write(8'h00, 32'h3);
    expect_register(8'h00, 32'h3);
    release_pause(6);
    finish_test("parity");
    expect_parity_counts();
  endtask

  task automatic test_random();
    start_plan(build_random(program_random, 4000));
    bubble_percent = 15;
    miss_ready_percent = 60;
    fill_latency_high = 20;
    beat_gap_percent = 40;
    drain_delay_high = 20;
    tlb_latency_high = 20;
    complex_latency_high = 15;
    credit_delay_high = 8;
    ahb_background = 1'b1;
    finish_test("random");
    stop_background();
    foreach (ahb_log[i]) begin
      if (ahb_log[i].error || ahb_log[i].aborted) fail($sformatf("AHB read of %h answered ERROR", ahb_log[i].address));
      if (ahb_log[i].address == 8'h00 && ahb_log[i].data != 32'h3) fail($sformatf("CTRL reads %h", ahb_log[i].data));
    end
    expect_parity_counts();
  endtask

  // One load's fill repeats in place, once for each error on way 2 of set 3, until
  // the way's counter has counted past 0xFFFF. Each repeat is armed after its miss
  // request, which follows the repair write, and the last beat waits for the arm,
  // so that exactly the valid tag write is corrupted.
  task automatic test_error_saturation();
    test_plan saturation;
    program_builder builder;
    longint unsigned misses_before;
    longint unsigned beats_before;
    bit [29:0] line;
    bit [31:0] count;
    bit [31:0] expected;
    int counted;
    int errors_to_count;
    bit read_back;

    // ways 0 and 1 of set 3 valid, then one load to set 3
    saturation = new();
    builder = new(saturation, program_random);
    saturation.entry = builder.region();
    builder.start(saturation.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    void'(builder.load(OP_LD, 1, 28, 39'h400));
    void'(builder.load(OP_LD, 1, -1, data_page(1) + 39'h0C0));
    void'(builder.load(OP_LD, 1, -1, data_page(2) + 39'h0C0));
    saturation.pauses.push_back(builder.pause());
    void'(builder.load(OP_LD, 2, 28, 39'h0C8));
    saturation.pauses.push_back(builder.pause());
    void'(builder.load(OP_LD, 3, 28, 39'h0C8));
    builder.finish(saturation);
    start_plan(saturation);
    settle("after the warm-up");
    expect_parity_counts();

    // fastest memory unit
    miss_ready_percent = 100;
    fill_latency_low = 1;
    fill_latency_high = 1;
    beat_gap_percent = 0;

    // the cold miss, checked by the model
    misses_before = miss_accepts;
    beats_before = beats_sent;
    release_pause(0);
    wait_until(miss_accepts, misses_before + 1, 2000, "the first miss request");
    line = fill_line;
    checking = 1'b0;

    // one arm a fill, then a last fill without one
    errors_to_count = 32'hFFFF + 3;
    for (counted = 0; counted <= errors_to_count; counted++) begin
      if (counted > 0) begin
        wait_until(miss_accepts, misses_before + longint'(counted) + 1, 300, "the repeated fill");
        if (fill_line != line) fail($sformatf("repeated fill of line %h, expected %h", fill_line, line));
      end
      read_back = counted % 8192 == 0 || counted >= 32'hFFFF;
      expected = counted < 32'hFFFF ? counted : 32'hFFFF;
      fork
        begin
          if (counted < errors_to_count) register_write(8'h00, 32'h7);
          if (read_back) register_read(8'h18, count);
        end
        begin
          wait_until(beats_sent, beats_before + 4 * longint'(counted) + 3, 300, "three beats");
          fill_held = 1'b1;
        end
      join
      fill_held = 1'b0;
      if (read_back) begin
        if (counted % 8192 == 0) note($sformatf("error_saturation: %0d errors counted, PERR_WAY2 reads %h", counted, count));
        if (count != expected) fail($sformatf("PERR_WAY2 reads %h after %0d errors, expected %h", count, counted, expected));
      end
    end

    // the last fill is clean, so the load completes
    wait_quiet(40, "after the last fill");
    if (miss_accepts != misses_before + longint'(errors_to_count) + 1) begin
      fail($sformatf("%0d miss requests for %0d errors", miss_accepts - misses_before, errors_to_count));
    end
    model.cache.errors[2] = 16'hFFFF;
    checking = 1'b1;
    settle("after the saturated counter");
    expect_register(8'h18, 32'hFFFF);
    expect_parity_counts();

    // the line is valid once and holds its data
    release_pause(1);
    finish_test("error_saturation");
    expect_parity_counts();
  endtask

  // the log of background reads around a core reset
  task automatic check_reset_log(realtime fall, realtime rise, bit [31:0] before_value, bit [31:0] after_value);
    realtime hclk_period;
    int errors;
    hclk_period = 2.5;
    errors = 0;
    foreach (ahb_log[i]) begin
      if (ahb_log[i].aborted) fail("AHB transfer aborted without an AHB reset");
      if (ahb_log[i].start >= fall + 4 * hclk_period && ahb_log[i].finish <= rise) begin
        if (!ahb_log[i].error) fail($sformatf("AHB read at %0t during core reset answered OKAY", ahb_log[i].start));
        errors++;
      end
      if (ahb_log[i].start >= first_cycle_after_reset_time + 10 * hclk_period) begin
        if (ahb_log[i].error) fail($sformatf("AHB read at %0t after the core reset answered ERROR", ahb_log[i].start));
        if (ahb_log[i].address == 8'h00 && ahb_log[i].data != after_value) begin
          fail($sformatf("CTRL reads %h after the core reset, expected %h", ahb_log[i].data, after_value));
        end
        if (ahb_log[i].address == 8'h04 && ahb_log[i].finish < first_cycle_after_reset_time + 60 * period_ns &&
            !ahb_log[i].data[0]) fail("STATUS does not show the tag-clear walk after the core reset");
        if (ahb_log[i].address == 8'h04 && ahb_log[i].start > first_cycle_after_reset_time + 70 * period_ns &&
            ahb_log[i].data[0]) fail("STATUS shows the tag-clear walk after it has ended");
      end else if (!ahb_log[i].error && ahb_log[i].address == 8'h00 && ahb_log[i].data != before_value &&
                   ahb_log[i].data != after_value) begin
        fail($sformatf("CTRL reads %h around the core reset", ahb_log[i].data));
      end
    end
  endtask

  task automatic test_resets();
    realtime fall;
    realtime rise;
    start_plan(build_resets(program_random));
    miss_ready_percent = 70;

    // core reset alone in mid-traffic, with register reads running
    cycles(300 + bench_random.below(300));
    ahb_log.delete();
    ahb_background = 1'b1;
    cycles(30);
    fall = $realtime;
    core_reset(40, plan.marks["after_core_reset"]);
    rise = $realtime;
    wait (first_cycle_after_reset != 0 && cycle > first_cycle_after_reset);
    cycles(120);
    stop_background();
    check_reset_log(fall, rise, 32'h3, 32'h3);
    settle("after the core reset");

    // cache off, then a one-cycle core reset in mid-traffic
    register_write(8'h00, 32'h2);
    model.cache_enable = 1'b0;
    release_pause(0);
    cycles(200 + bench_random.below(200));
    ahb_log.delete();
    ahb_background = 1'b1;
    cycles(20);
    first_cycle_after_reset = 0;
    fall = $realtime;
    core_reset(1, plan.marks["after_short_reset"]);
    rise = $realtime;
    wait (first_cycle_after_reset != 0 && cycle > first_cycle_after_reset);
    cycles(120);
    stop_background();
    check_reset_log(fall, rise, 32'h2, 32'h3);
    expect_register(8'h00, 32'h3);

    // AHB reset alone in mid-traffic at each point of a crossing, then a read of another register
    // in the first cycle after it (CTRL reads 3, every counter 0)
    for (int delay = 1; delay <= 12; delay++) begin
      bit [7:0] counter_address;
      bit [7:0] flight_address;
      bit [7:0] next_address;
      counter_address = 8'h10 + 8'(4 * (delay % 4));
      flight_address = delay % 4 < 2 ? 8'h00 : counter_address;
      next_address = delay % 4 < 2 ? counter_address : 8'h00;
      cycles(20);
      @(negedge hclk);
      ahb_request_write = delay % 2 == 0;
      ahb_request_address = flight_address;
      ahb_request_data = flight_address == 8'h00 ? 32'h3 : 32'h0;
      ahb_request_size = 3'b010;
      ahb_request_idle = 1'b0;
      ahb_requests++;
      repeat (delay) @(posedge hclk);
      drive_hresetn(1'b0);
      repeat (delay > 9 ? 24 : (delay % 3 == 0 ? 1 : 3)) @(posedge hclk);
      @(negedge hclk);
      ahb_request_write = 1'b0;
      ahb_request_address = next_address;
      ahb_requests++;
      @(posedge hclk);
      drive_hresetn(1'b1);
      wait (ahb_completions == ahb_requests);
      if (ahb_result_error || ahb_result_aborted || ahb_result_data != (next_address == 8'h00 ? 32'h3 : 32'h0)) begin
        fail($sformatf("first read of %h after an AHB reset %0d cycles into a transfer to %h: error %b data %h",
                       next_address, delay, flight_address, ahb_result_error, ahb_result_data));
      end
    end
    finish_test("resets");

    // one-cycle core resets at each point of a register write's crossing; a write not acknowledged
    // before the reset must not be performed after it, so CTRL always reads its reset value
    for (int delay = 0; delay < 8; delay++) begin
      cycles(10);
      @(negedge hclk);
      ahb_request_write = 1'b1;
      ahb_request_address = 8'h00;
      ahb_request_data = 32'h2;
      ahb_request_size = 3'b010;
      ahb_request_idle = 1'b0;
      ahb_requests++;
      repeat (delay) @(posedge hclk);
      first_cycle_after_reset = 0;
      core_reset(1, fetch_pc);
      wait (ahb_completions == ahb_requests);
      wait (first_cycle_after_reset != 0);
      repeat (12) @(posedge hclk);
      expect_register(8'h00, 32'h3);
      cycles(70);
      expect_register(8'h04, 32'h0);
    end

    // both resets overlapping, released in either order
    for (int order = 0; order < 2; order++) begin
      ahb_record_t record;
      @(posedge clk);
      #(period_ns * 0.3);
      checking = 1'b0;
      rst_n = 1'b0;
      @(posedge hclk);
      drive_hresetn(1'b0);
      repeat (6) @(posedge hclk);
      if (order == 0) begin
        drive_hresetn(1'b1);
        repeat (6) @(posedge hclk);
        ahb_transfer(1'b0, 8'h00, 32'd0, 3'b010, 1'b0, record);
        if (!record.error) fail("AHB read answered OKAY with the core domain in reset");
        first_cycle_after_reset = 0;
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end else begin
        first_cycle_after_reset = 0;
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        repeat (30) @(posedge hclk);
        drive_hresetn(1'b1);
      end
      model.reset_state();
      model.pc = fetch_pc;
      checking = 1'b1;
      wait (first_cycle_after_reset != 0);
      repeat (12) @(posedge hclk);
      expect_register(8'h00, 32'h3);
      register_write(8'h00, 32'h3);
      cycles(70);
      expect_register(8'h04, 32'h0);
    end
  endtask

  // hresetn changes 0.1 ns after the hclk edge, as from a driving flop. Changed
  // at the edge itself, a netlist with a clock tree samples the new value one
  // edge early in a simulation without delays.
  task automatic drive_hresetn(bit value);
    #0.1;
    hresetn = value;
  endtask

  // RUN

  initial begin
    longint unsigned seed;
    rst_n = 1'b0;
    hresetn = 1'b0;
    dec_valid = 3'b000;
    dec_op = '0;
    cpx_disp_credit = 1'b0;
    cpx_ret_valid = 1'b0;
    cpx_ret_rd = '0;
    cpx_ret_data = '0;
    mem_miss_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
    mem_drain_valid = 1'b0;
    mem_tlb_refill_valid = 1'b0;
    mem_tlb_refill_fault = 1'b0;
    mem_tlb_refill_vpn = '0;
    mem_tlb_refill_ppn = '0;
    mem_tlb_inval_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    bench_random = new(seed ^ 64'hB0B);
    program_random = new(seed);
    code = new();
    pages = new();
    model = new(code, pages);

    // both resets at power-up
    repeat (8) @(posedge clk);
    @(posedge hclk);
    drive_hresetn(1'b1);
    repeat (2) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    cycles(4);

    case (test_name)
      "workload": test_workload();
      "load_to_use": test_load_to_use();
      "miss": test_miss();
      "drain": test_drain();
      "branch": test_branch();
      "credits": test_credits();
      "tlb": test_tlb();
      "cache_off": test_cache_off();
      "parity": test_parity();
      "resets": test_resets();
      "random": test_random();
      "error_saturation": test_error_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  // watchdog, longer for the counter saturation run
  initial begin
    int limit_ms;
    limit_ms = $test$plusargs("test=error_saturation") ? 4 : 2;
    #(real'(limit_ms) * 1_000_000.0);
    fail($sformatf("watchdog: the run did not finish in %0d ms", limit_ms));
  end

endmodule
