// Operation-level reference model of the slice and the program it runs.
package iex_model;

  // OPERATION FORMAT

  typedef struct packed {
    bit [1:0] unit;
    bit [6:0] func;
    bit rd_valid;
    bit [4:0] rd;
    bit rs1_valid;
    bit [4:0] rs1;
    bit rs2_valid;
    bit [4:0] rs2;
    bit [31:0] imm;
    bit [36:0] pc;
  } operation_t;

  localparam bit [1:0] UNIT_INTEGER = 2'd0;
  localparam bit [1:0] UNIT_BRANCH = 2'd1;
  localparam bit [1:0] UNIT_MEMORY = 2'd2;
  localparam bit [1:0] UNIT_COMPLEX = 2'd3;

  // integer functions
  localparam bit [6:0] OP_ADD = 7'd0;
  localparam bit [6:0] OP_SUB = 7'd1;
  localparam bit [6:0] OP_AND = 7'd2;
  localparam bit [6:0] OP_OR = 7'd3;
  localparam bit [6:0] OP_XOR = 7'd4;
  localparam bit [6:0] OP_SLL = 7'd5;
  localparam bit [6:0] OP_SRL = 7'd6;
  localparam bit [6:0] OP_SRA = 7'd7;
  localparam bit [6:0] OP_SLT = 7'd8;
  localparam bit [6:0] OP_SLTU = 7'd9;

  // branch functions
  localparam bit [6:0] OP_BEQ = 7'd0;
  localparam bit [6:0] OP_BNE = 7'd1;
  localparam bit [6:0] OP_BLT = 7'd4;
  localparam bit [6:0] OP_BGE = 7'd5;
  localparam bit [6:0] OP_BLTU = 7'd6;
  localparam bit [6:0] OP_BGEU = 7'd7;
  localparam bit [6:0] OP_JAL = 7'd8;
  localparam bit [6:0] OP_JALR = 7'd9;

  // memory functions
  localparam bit [6:0] OP_LB = 7'd0;
  localparam bit [6:0] OP_LH = 7'd1;
  localparam bit [6:0] OP_LW = 7'd2;
  localparam bit [6:0] OP_LD = 7'd3;
  localparam bit [6:0] OP_LBU = 7'd4;
  localparam bit [6:0] OP_LHU = 7'd5;
  localparam bit [6:0] OP_LWU = 7'd6;
  localparam bit [6:0] OP_SB = 7'd8;
  localparam bit [6:0] OP_SH = 7'd9;
  localparam bit [6:0] OP_SW = 7'd10;
  localparam bit [6:0] OP_SD = 7'd11;

  localparam int CPX_CREDITS = 4;
  localparam int TRACKER_ENTRIES = 8;
  localparam int TLB_ENTRIES = 16;

  // model step results
  localparam int STEP_DONE = 0;
  localparam int STEP_HALT = 1;
  localparam int STEP_BARRIER = 2;

  // actions taken before an operation
  localparam int ACTION_TLB_CLEAR = 1;

  // BENCH STATE SHARED WITH THE MODEL

  longint unsigned cycle = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // VALUE FUNCTIONS

  function automatic bit [63:0] extend_immediate(bit [31:0] imm);
    return {{32{imm[31]}}, imm};
  endfunction

  function automatic bit [63:0] extend_address(bit [38:0] address);
    return {{25{address[38]}}, address};
  endfunction

  function automatic bit [63:0] mix(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] initial_word(bit [32:0] doubleword);
    return mix({31'd0, doubleword} ^ 64'h5EED_0000_0000_0000);
  endfunction

  function automatic bit [63:0] integer_result(bit [6:0] func, bit [63:0] a, bit [63:0] b);
    case (func[3:0])
      4'd0: return a + b;
      4'd1: return a - b;
      4'd2: return a & b;
      4'd3: return a | b;
      4'd4: return a ^ b;
      4'd5: return a << b[5:0];
      4'd6: return a >> b[5:0];
      4'd7: return 64'($signed(a) >>> b[5:0]);
      4'd8: return {63'd0, $signed(a) < $signed(b)};
      4'd9: return {63'd0, a < b};
      default: return 64'd0;
    endcase
  endfunction

  function automatic bit branch_taken(bit [6:0] func, bit [63:0] a, bit [63:0] c);
    case (func[3:0])
      4'd0: return a == c;
      4'd1: return a != c;
      4'd4: return $signed(a) < $signed(c);
      4'd5: return $signed(a) >= $signed(c);
      4'd6: return a < c;
      4'd7: return a >= c;
      4'd8: return 1'b1;
      4'd9: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // the complex unit's result, used by the bench's complex unit and by the model
  function automatic bit [63:0] complex_result(bit [6:0] func, bit [63:0] a, bit [63:0] b);
    return (a * 64'h9E3779B97F4A7C15) ^ (b + {57'd0, func}) ^ {b[31:0], a[63:32]};
  endfunction

  function automatic bit [7:0] store_mask(bit [1:0] size, bit [2:0] offset);
    bit [7:0] lanes;
    lanes = 8'(( 9'd1 << (9'd1 << size)) - 9'd1);
    return lanes << offset;
  endfunction

  function automatic bit [63:0] lane_bits(bit [7:0] mask);
    bit [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  // RANDOM SOURCE

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix(seed) | 64'd1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // 0 to count - 1
    function int below(int count);
      return int'(next() % 64'(count));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PAGE TABLE

  class page_table;
    bit [23:0] physical [bit [26:0]];

    function void map(bit [26:0] vpn, bit [23:0] ppn);
      physical[vpn] = ppn;
    endfunction

    function bit faults(bit [26:0] vpn);
      return !physical.exists(vpn);
    endfunction

    function page_table copy();
      page_table twin = new();
      foreach (physical[vpn]) twin.physical[vpn] = physical[vpn];
      return twin;
    endfunction
  endclass

  // PROGRAM IMAGE

  class program_image;
    operation_t operations [bit [38:0]];
    bit [38:0] predictions [bit [38:0]];  // predicted next address of a branch
    bit [38:0] handlers [bit [38:0]];     // trap handler of a faulting memory operation
    int pauses [bit [38:0]];              // fetch and model stop here until released
    bit released [int];
    int gaps [bit [38:0]];                // idle fetch cycles before this address
    bit halts [bit [38:0]];
    int actions [bit [38:0]];             // applied before the operation first executes
    bit [38:0] filler_address;            // data address of wrong-path memory operations
    int pause_count;
    int region_count;

    function new();
      pause_count = 0;
      region_count = 0;
      filler_address = 39'h0010_0000;
    endfunction

    function bit stopped(bit [38:0] address);
      if (halts.exists(address)) return 1'b1;
      if (pauses.exists(address)) return !released.exists(pauses[address]);
      return 1'b0;
    endfunction

    function bit [38:0] predicted_next(bit [38:0] address);
      if (predictions.exists(address)) return predictions[address];
      return address + 39'd4;
    endfunction

    // an operation for an address outside the code, met only on a wrong path
    function operation_t filler(bit [38:0] address);
      operation_t op;
      bit [63:0] hash;
      hash = mix({25'd0, address});
      op = '0;
      op.pc = address[38:2];
      op.rd_valid = 1'b1;
      op.rd = hash[12:8];
      op.rs1_valid = 1'b1;
      op.rs1 = hash[17:13];
      op.imm = {20'd0, hash[29:18]};
      case (hash[2:0])
        3'd3: op.unit = UNIT_COMPLEX;
        3'd4: begin
          op.unit = UNIT_MEMORY;
          op.func = OP_SD;
          op.rd_valid = 1'b0;
          op.rs1_valid = 1'b0;
          op.rs2_valid = 1'b1;
          op.rs2 = hash[22:18];
          op.imm = 32'(filler_address) + {23'd0, hash[31:29], 3'd0};
        end
        3'd5: begin
          op.unit = UNIT_MEMORY;
          op.func = OP_LD;
          op.rs1_valid = 1'b0;
          op.imm = 32'(filler_address) + {23'd0, hash[31:29], 3'd0};
        end
        3'd6: begin
          op.unit = UNIT_BRANCH;
          op.func = OP_JAL;
          op.imm = 32'd8;
        end
        default: begin
          op.unit = UNIT_INTEGER;
          op.func = OP_ADD;
        end
      endcase
      return op;
    endfunction

    function operation_t fetch(bit [38:0] address);
      if (operations.exists(address)) return operations[address];
      return filler(address);
    endfunction

    function void release_pause(int id);
      released[id] = 1'b1;
    endfunction
  endclass

  // DATA CACHE TAG STATE

  class cache_tags;
    bit valid [64][4];
    bit [23:0] tag [64][4];
    bit bad [64][4];             // parity bit inverted
    int round_robin;
    bit inject_armed;
    bit inject_in_next_fill;     // armed once the next victim has been written invalid
    int errors [4];

    function new();
      round_robin = 0;
      inject_armed = 1'b0;
      inject_in_next_fill = 1'b0;
      for (int w = 0; w < 4; w++) errors[w] = 0;
      walk();
    endfunction

    function void walk();
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 1'b0;
          tag[s][w] = '0;
          bad[s][w] = 1'b0;
        end
      end
      if (inject_armed) begin
        bad[0][0] = 1'b1;
        inject_armed = 1'b0;
      end
    endfunction

    function void write_tag(int set, int way, bit is_valid, bit [23:0] value);
      valid[set][way] = is_valid;
      tag[set][way] = value;
      bad[set][way] = inject_armed;
      inject_armed = 1'b0;
    endfunction

    // one load or store lookup with its jobs, giving the number of miss requests it sends
    function int access(bit [29:0] line, bit is_load, bit enabled, bit check);
      int set;
      int requests;
      int error_way;
      int found;
      int hit;
      int victim;
      set = int'(line[5:0]);
      if (!enabled) return is_load ? 1 : 0;
      requests = 0;
      error_way = -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        found = -1;
        if (check) begin
          for (int w = 3; w >= 0; w--) if (bad[set][w]) found = w;
        end
        if (found >= 0) begin
          if (errors[found] < 16'hFFFF) errors[found]++;
          write_tag(set, found, 1'b0, tag[set][found]);
          error_way = found;
          continue;
        end
        hit = -1;
        for (int w = 0; w < 4; w++) if (valid[set][w] && tag[set][w] == line[29:6]) hit = w;
        if (hit >= 0 || !is_load) return requests;
        requests++;
        victim = error_way;
        if (victim < 0) begin
          for (int w = 3; w >= 0; w--) if (!valid[set][w]) victim = w;
        end
        if (victim < 0) begin
          victim = round_robin;
          round_robin = (round_robin + 1) % 4;
        end
        write_tag(set, victim, 1'b0, tag[set][victim]);
        if (inject_in_next_fill) begin
          inject_armed = 1'b1;
          inject_in_next_fill = 1'b0;
        end
        write_tag(set, victim, 1'b1, line[29:6]);
        error_way = -1;
      end
      fail($sformatf("model: access to line %h does not settle", line));
      return requests;
    endfunction
  endclass

  // EXPECTED EVENTS

  typedef struct packed {
    bit [32:0] address;
    bit [7:0] mask;
    bit [63:0] data;
    bit [38:0] pc;
    bit [63:0] position;
  } store_event_t;

  typedef struct packed {
    bit [6:0] func;
    bit [4:0] rd;
    bit [63:0] source1;
    bit [63:0] source2;
    bit [38:0] pc;
    bit [63:0] position;
  } dispatch_event_t;

  typedef struct packed {
    bit [38:0] target;
    bit [38:0] pc;
    bit [63:0] position;
  } redirect_event_t;

  typedef struct packed {
    bit [26:0] vpn;
    bit [38:0] pc;
    bit [63:0] position;
  } tlb_event_t;

  // a load or store lookup, in program order
  typedef struct packed {
    bit is_load;
    bit [29:0] line;
    bit enabled;
    bit check;
    bit [38:0] pc;
    bit [63:0] position;
    bit evaluated;
    int remaining;
  } lookup_t;

  typedef struct packed {
    bit [26:0] vpn;
    bit [23:0] ppn;
  } tlb_entry_t;

  // REFERENCE MODEL

  class reference_model;
    program_image code;
    page_table pages;
    bit [63:0] registers [32];
    bit [63:0] memory [bit [32:0]];
    tlb_entry_t tlb [$];
    bit cache_enable;
    bit parity_check;
    cache_tags cache;
    bit recording;               // keep expected events (off in the program builder)
    bit ignore_pauses;           // the program builder runs through pauses
    bit applied [bit [38:0]];
    bit [38:0] pc;
    bit [63:0] position;
    longint unsigned completed;
    bit last_memory;             // the last step completed a load or store
    bit last_store;
    bit [29:0] last_line;

    store_event_t stores [$];
    dispatch_event_t dispatches [$];
    redirect_event_t redirects [$];
    tlb_event_t tlb_requests [$];
    lookup_t lookups [$];

    function new(program_image code, page_table pages);
      this.code = code;
      this.pages = pages;
      recording = 1'b1;
      ignore_pauses = 1'b0;
      for (int r = 0; r < 32; r++) registers[r] = '0;
      cache = new();
      reset_state();
    endfunction

    // the state that a core reset gives
    function void reset_state();
      tlb.delete();
      cache_enable = 1'b1;
      parity_check = 1'b1;
      cache = new();
      stores.delete();
      dispatches.delete();
      redirects.delete();
      tlb_requests.delete();
      lookups.delete();
      position = '0;
      completed = 0;
    endfunction

    function bit [63:0] read_word(bit [32:0] doubleword);
      if (memory.exists(doubleword)) return memory[doubleword];
      return initial_word(doubleword);
    endfunction

    function void write_word(bit [32:0] doubleword, bit [7:0] mask, bit [63:0] data);
      bit [63:0] bits;
      bits = lane_bits(mask);
      memory[doubleword] = (read_word(doubleword) & ~bits) | (data & bits);
    endfunction

    function int tlb_index(bit [26:0] vpn);
      foreach (tlb[i]) if (tlb[i].vpn == vpn) return i;
      return -1;
    endfunction

    function void tlb_install(bit [26:0] vpn, bit [23:0] ppn);
      if (tlb.size() == TLB_ENTRIES) void'(tlb.pop_front());
      tlb.push_back('{vpn: vpn, ppn: ppn});
    endfunction

    function void tlb_clear();
      tlb.delete();
    endfunction

    function bit [38:0] virtual_address(operation_t op);
      bit [63:0] a;
      a = op.rs1_valid ? registers[op.rs1] : 64'd0;
      return 39'(a + extend_immediate(op.imm));
    endfunction

    // whether a memory operation at the current state ends in a fault
    function bit would_fault(operation_t op);
      bit [26:0] vpn;
      vpn = virtual_address(op)[38:12];
      if (tlb_index(vpn) >= 0) return 1'b0;
      return pages.faults(vpn);
    endfunction

    function bit branch_outcome(operation_t op, output bit [38:0] next);
      bit [63:0] a;
      bit [63:0] c;
      bit [38:0] address;
      bit taken;
      address = {op.pc, 2'b00};
      a = op.rs1_valid ? registers[op.rs1] : 64'd0;
      c = op.rs2_valid ? registers[op.rs2] : 64'd0;
      taken = branch_taken(op.func, a, c);
      if (!taken) next = address + 39'd4;
      else if (op.func[3:0] == 4'd9) next = 39'(a + extend_immediate(op.imm)) & ~39'd3;
      else next = 39'(extend_address(address) + extend_immediate(op.imm));
      return taken;
    endfunction

    function void apply_actions();
      if (code.actions.exists(pc) && !applied.exists(pc)) begin
        applied[pc] = 1'b1;
        if ((code.actions[pc] & ACTION_TLB_CLEAR) != 0) tlb_clear();
      end
    endfunction

    // execute the operation at pc, or refuse at a pause or halt
    function int step();
      operation_t op;
      bit [63:0] a;
      bit [63:0] b;
      bit [63:0] c;
      bit [38:0] next;
      bit [38:0] address;
      bit [38:0] aligned;
      bit [26:0] vpn;
      bit [23:0] ppn;
      bit [35:0] physical;
      bit [1:0] size;
      bit [63:0] word;
      bit [63:0] value;
      bit [7:0] mask;
      int index;

      if (code.halts.exists(pc)) return STEP_HALT;
      if (!ignore_pauses && code.stopped(pc)) return STEP_BARRIER;
      if (!code.operations.exists(pc)) begin
        fail($sformatf("model: the program path leaves the program at %h", pc));
        return STEP_HALT;
      end
      apply_actions();

      op = code.operations[pc];
      last_memory = 1'b0;
      a = op.rs1_valid ? registers[op.rs1] : 64'd0;
      c = op.rs2_valid ? registers[op.rs2] : 64'd0;
      b = op.rs2_valid ? c : extend_immediate(op.imm);
      next = pc + 39'd4;

      case (op.unit)
        UNIT_INTEGER: begin
          if (op.rd_valid) registers[op.rd] = integer_result(op.func, a, b);
        end

        UNIT_BRANCH: begin
          void'(branch_outcome(op, next));
          if (op.rd_valid) registers[op.rd] = {25'd0, pc + 39'd4};
          if (recording && next != code.predicted_next(pc)) begin
            redirects.push_back('{target: next, pc: pc, position: position});
          end
        end

        UNIT_MEMORY: begin
          address = virtual_address(op);
          size = op.func[1:0];
          aligned = address & ~((39'd1 << size) - 39'd1);
          vpn = aligned[38:12];
          index = tlb_index(vpn);
          if (index < 0) begin
            if (recording) tlb_requests.push_back('{vpn: vpn, pc: pc, position: position});
            position++;
            if (pages.faults(vpn)) begin
              if (!code.handlers.exists(pc)) begin
                fail($sformatf("model: fault at %h without a handler", pc));
                return STEP_HALT;
              end
              pc = code.handlers[pc];
              return STEP_DONE;
            end
            tlb_install(vpn, pages.physical[vpn]);
            if (recording) redirects.push_back('{target: pc, pc: pc, position: position - 1});
            return STEP_DONE;
          end
          ppn = tlb[index].ppn;
          physical = {ppn, aligned[11:0]};
          last_memory = 1'b1;
          last_store = op.func[3];
          last_line = physical[35:6];
          if (op.func[3]) begin
            mask = store_mask(size, physical[2:0]);
            value = c << (8 * physical[2:0]);
            write_word(physical[35:3], mask, value);
            if (recording) begin
              stores.push_back('{address: physical[35:3], mask: mask, data: value, pc: pc, position: position});
              lookups.push_back('{is_load: 1'b0, line: physical[35:6], enabled: cache_enable, check: parity_check,
                                  pc: pc, position: position, evaluated: 1'b0, remaining: 0});
            end
          end else begin
            word = read_word(physical[35:3]) >> (8 * physical[2:0]);
            case (size)
              2'd0: value = op.func[2] ? {56'd0, word[7:0]} : {{56{word[7]}}, word[7:0]};
              2'd1: value = op.func[2] ? {48'd0, word[15:0]} : {{48{word[15]}}, word[15:0]};
              2'd2: value = op.func[2] ? {32'd0, word[31:0]} : {{32{word[31]}}, word[31:0]};
              default: value = word;
            endcase
            if (op.rd_valid) registers[op.rd] = value;
            if (recording) begin
              lookups.push_back('{is_load: 1'b1, line: physical[35:6], enabled: cache_enable, check: parity_check,
                                  pc: pc, position: position, evaluated: 1'b0, remaining: 0});
            end
          end
        end

        UNIT_COMPLEX: begin
          if (recording) begin
            dispatches.push_back('{func: op.func, rd: op.rd, source1: a, source2: b, pc: pc, position: position});
          end
          registers[op.rd] = complex_result(op.func, a, b);
        end
      endcase

      pc = next;
      position++;
      completed++;
      return STEP_DONE;
    endfunction

    // CHECKS AGAINST OBSERVED EVENTS

    function bit advance(string what);
      int status;
      status = step();
      if (status != STEP_DONE) begin
        fail($sformatf("unexpected %s (model stopped at %h, %0d operations completed)", what, pc, completed));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void evaluate_front();
      if (!lookups[0].evaluated) begin
        lookups[0].remaining = cache.access(lookups[0].line, lookups[0].is_load, lookups[0].enabled, lookups[0].check);
        lookups[0].evaluated = 1'b1;
      end
    endfunction

    // lookups older than a memory-pipe event of the operation at this position are complete
    function void complete_lookups(bit [63:0] limit);
      while (lookups.size() > 0 && lookups[0].position < limit) begin
        evaluate_front();
        if (lookups[0].remaining > 0) begin
          fail($sformatf("no miss request for line %h from the load at %h (%0d missing)",
                         lookups[0].line, lookups[0].pc, lookups[0].remaining));
          return;
        end
        void'(lookups.pop_front());
      end
    endfunction

    function void observe_miss(bit [29:0] line);
      forever begin
        if (lookups.size() == 0) begin
          if (!advance($sformatf("miss request for line %h", line))) return;
          continue;
        end
        evaluate_front();
        if (lookups[0].remaining == 0) begin
          void'(lookups.pop_front());
          continue;
        end
        if (lookups[0].line != line) begin
          fail($sformatf("miss request for line %h, expected line %h for the load at %h",
                         line, lookups[0].line, lookups[0].pc));
          return;
        end
        lookups[0].remaining--;
        if (lookups[0].remaining == 0) void'(lookups.pop_front());
        return;
      end
    endfunction

    function void observe_store(bit [32:0] address, bit [7:0] mask, bit [63:0] data);
      store_event_t expected;
      while (stores.size() == 0) begin
        if (!advance($sformatf("store request %h mask %h data %h", address, mask, data))) return;
      end
      expected = stores.pop_front();
      complete_lookups(expected.position);
      if (address != expected.address || mask != expected.mask ||
          ((data ^ expected.data) & lane_bits(mask)) != 0) begin
        fail($sformatf("store request address %h mask %h data %h, expected address %h mask %h data %h (store at %h)",
                       address, mask, data, expected.address, expected.mask, expected.data, expected.pc));
      end
    endfunction

    function void observe_dispatch(bit [6:0] func, bit [4:0] rd, bit [63:0] source1, bit [63:0] source2);
      dispatch_event_t expected;
      while (dispatches.size() == 0) begin
        if (!advance($sformatf("dispatch func %h rd %0d", func, rd))) return;
      end
      expected = dispatches.pop_front();
      if (func != expected.func || rd != expected.rd || source1 != expected.source1 || source2 != expected.source2) begin
        fail($sformatf("dispatch func %h rd %0d src1 %h src2 %h, expected func %h rd %0d src1 %h src2 %h (operation at %h)",
                       func, rd, source1, source2, expected.func, expected.rd, expected.source1, expected.source2,
                       expected.pc));
      end
    endfunction

    function void observe_redirect(bit [63:0] target);
      redirect_event_t expected;
      while (redirects.size() == 0) begin
        if (!advance($sformatf("redirect to %h", target))) return;
      end
      expected = redirects.pop_front();
      if (target != extend_address(expected.target)) begin
        fail($sformatf("redirect to %h, expected %h (operation at %h)", target, extend_address(expected.target),
                       expected.pc));
      end
    endfunction

    function void observe_tlb_request(bit [26:0] vpn, bit [36:0] request_pc);
      tlb_event_t expected;
      while (tlb_requests.size() == 0) begin
        if (!advance($sformatf("TLB request vpn %h pc %h", vpn, {request_pc, 2'b00}))) return;
      end
      expected = tlb_requests.pop_front();
      complete_lookups(expected.position);
      if (vpn != expected.vpn || request_pc != expected.pc[38:2]) begin
        fail($sformatf("TLB request vpn %h pc %h, expected vpn %h pc %h", vpn, {request_pc, 2'b00},
                       expected.vpn, expected.pc));
      end
    endfunction

    // at a pause or halt every expected event has been seen
    function void settle();
      int status;
      do status = step(); while (status == STEP_DONE);
      if (stores.size() > 0) begin
        fail($sformatf("store request of the store at %h not seen (%0d missing)", stores[0].pc, stores.size()));
      end
      if (dispatches.size() > 0) begin
        fail($sformatf("dispatch of the operation at %h not seen (%0d missing)", dispatches[0].pc, dispatches.size()));
      end
      if (redirects.size() > 0) begin
        fail($sformatf("redirect to %h from the operation at %h not seen", redirects[0].target, redirects[0].pc));
      end
      if (tlb_requests.size() > 0) begin
        fail($sformatf("TLB request from the operation at %h not seen", tlb_requests[0].pc));
      end
      complete_lookups(64'hFFFF_FFFF_FFFF_FFFF);
    endfunction
  endclass

endpackage
