// Programs for the testbench, built at run time from a seed.
package iex_programs;

  import iex_model::*;

  // ADDRESS MAP

  localparam bit [38:0] CODE_BASE = 39'h00_0100_0000;
  localparam bit [38:0] REGION_SIZE = 39'h00_0001_0000;
  localparam bit [38:0] DATA_BASE = 39'h00_0010_0000;
  localparam bit [38:0] DUMP_BASE = 39'h00_0020_0000;
  localparam bit [38:0] FAULT_BASE = 39'h00_0030_0000;
  localparam int DATA_PAGES = 16;

  function automatic bit [38:0] data_page(int index);
    return DATA_BASE + 39'(index) * 39'h1000;
  endfunction

  function automatic bit [38:0] fault_page(int index);
    return FAULT_BASE + 39'(index) * 39'h1000;
  endfunction

  function automatic bit [23:0] data_frame(int index);
    return 24'hA5000 + 24'(index) * 24'h111;
  endfunction

  function automatic void standard_pages(page_table pages);
    for (int k = 0; k < DATA_PAGES; k++) pages.map(data_page(k)[38:12], data_frame(k));
    pages.map(DUMP_BASE[38:12], 24'hB0000);
  endfunction

  // what a test's sequence needs to know about its program
  class test_plan;
    program_image code;
    page_table pages;
    bit [38:0] entry;
    int pauses [$];
    int probe;
    bit [38:0] marks [string];
    int numbers [string];

    function new();
      code = new();
      pages = new();
      standard_pages(pages);
    endfunction
  endclass

  // PROGRAM BUILDER

  class program_builder;
    program_image code;
    page_table pages;
    reference_model machine;
    cache_tags shadow;           // tag state along the code, with the cache enabled
    random_source random;
    bit [38:0] cursor;
    int count;

    function new(test_plan plan, random_source random);
      code = plan.code;
      pages = plan.pages.copy();
      this.random = random;
      machine = new(code, pages);
      machine.recording = 1'b0;
      machine.ignore_pauses = 1'b1;
      shadow = new();
      count = 0;
    endfunction

    function bit [38:0] region();
      code.region_count++;
      return CODE_BASE + 39'(code.region_count) * REGION_SIZE;
    endfunction

    function void start(bit [38:0] address);
      cursor = address;
      machine.pc = address;
    endfunction

    function operation_t make(bit [1:0] unit, bit [6:0] func, int rd, int rs1, int rs2, bit [31:0] imm);
      operation_t op;
      op = '0;
      op.unit = unit;
      op.func = func;
      op.rd_valid = rd >= 0;
      op.rd = rd >= 0 ? 5'(rd) : 5'd0;
      op.rs1_valid = rs1 >= 0;
      op.rs1 = rs1 >= 0 ? 5'(rs1) : 5'd0;
      op.rs2_valid = rs2 >= 0;
      op.rs2 = rs2 >= 0 ? 5'(rs2) : 5'd0;
      op.imm = imm;
      return op;
    endfunction

    // place an operation on the program path and run it on the builder's model
    function bit [38:0] emit(operation_t op);
      bit [38:0] here;
      int status;
      here = cursor;
      if (code.operations.exists(here) || code.halts.exists(here)) begin
        fail($sformatf("builder: address %h used twice", here));
      end
      op.pc = here[38:2];
      code.operations[here] = op;
      machine.pc = here;
      machine.apply_actions();
      if (op.unit == UNIT_MEMORY && machine.would_fault(op)) code.handlers[here] = region();
      status = machine.step();
      if (status == STEP_DONE && machine.pc == here) status = machine.step();
      if (machine.last_memory) void'(shadow.access(machine.last_line, !machine.last_store, 1'b1, 1'b1));
      cursor = machine.pc;
      count++;
      return here;
    endfunction

    // an operation that only a wrong path reaches
    function void place(bit [38:0] address, operation_t op);
      if (code.operations.exists(address)) fail($sformatf("builder: address %h used twice", address));
      op.pc = address[38:2];
      code.operations[address] = op;
    endfunction

    function bit [38:0] integer_op(bit [6:0] func, int rd, int rs1, int rs2, bit [31:0] imm);
      return emit(make(UNIT_INTEGER, func, rd, rs1, rs2, imm));
    endfunction

    function bit [38:0] nop();
      return emit(make(UNIT_INTEGER, OP_ADD, -1, -1, -1, 32'd0));
    endfunction

    function bit [38:0] load(bit [6:0] func, int rd, int base, bit [38:0] offset);
      return emit(make(UNIT_MEMORY, func, rd, base, -1, 32'(offset)));
    endfunction

    function bit [38:0] store(bit [6:0] func, int data, int base, bit [38:0] offset);
      return emit(make(UNIT_MEMORY, func, -1, base, data, 32'(offset)));
    endfunction

    function bit [38:0] complex_op(bit [6:0] func, int rd, int rs1, int rs2, bit [31:0] imm);
      return emit(make(UNIT_COMPLEX, func, rd, rs1, rs2, imm));
    endfunction

    // a branch with a correct or a wrong prediction
    function bit [38:0] branch(bit [6:0] func, int rd, int rs1, int rs2, bit [31:0] imm, bit correct,
                               bit [38:0] wrong = '0);
      operation_t op;
      bit [38:0] here;
      bit [38:0] next;
      bit [38:0] predicted;
      here = cursor;
      op = make(UNIT_BRANCH, func, rd, rs1, rs2, imm);
      op.pc = here[38:2];
      void'(machine.branch_outcome(op, next));
      void'(emit(op));
      if (correct) predicted = next;
      else if (wrong != '0) predicted = wrong;
      else if (next != here + 39'd4) predicted = here + 39'd4;
      else predicted = 39'(extend_address(here) + extend_immediate(imm));
      if (!correct && predicted == next) fail($sformatf("builder: branch at %h cannot be mispredicted", here));
      code.predictions[here] = predicted;
      return here;
    endfunction

    function void pad(int count);
      repeat (count) void'(nop());
    endfunction

    // fetch and model wait here until the sequence releases the pause
    function int pause();
      int id;
      pad(4);
      id = code.pause_count;
      code.pause_count++;
      code.pauses[cursor] = id;
      return id;
    endfunction

    function void halt();
      pad(4);
      code.halts[cursor] = 1'b1;
    endfunction

    function void gap(int cycles);
      code.gaps[cursor] = cycles;
    endfunction

    function bit [31:0] word();
      return random.next()[31:0];
    endfunction

    function void initialise_registers();
      for (int r = 0; r < 32; r++) void'(integer_op(OP_ADD, r, -1, -1, word()));
      for (int r = 0; r < 32; r++) void'(integer_op(OP_SLL, r, r, -1, 32'd32));
      for (int r = 0; r < 32; r++) void'(integer_op(OP_XOR, r, r, -1, word()));
    endfunction

    function void set_register(int rd, bit [38:0] value);
      void'(integer_op(OP_ADD, rd, -1, -1, 32'(value)));
    endfunction

    function void dump_registers();
      for (int r = 0; r < 32; r++) void'(store(OP_SD, r, -1, DUMP_BASE + 39'(8 * r)));
    endfunction

    // every run ends with a register dump and five complex operations against four credits
    function void finish(test_plan plan);
      dump_registers();
      plan.probe = pause();
      for (int k = 0; k < 5; k++) void'(complex_op(7'h70 + 7'(k), k + 1, k + 6, -1, 32'(k)));
      halt();
    endfunction
  endclass

  // SUSTAINED WORKLOAD

  // operation classes of a bundle slot
  localparam int KIND_INTEGER = 0;
  localparam int KIND_BRANCH = 1;
  localparam int KIND_LOAD = 2;
  localparam int KIND_STORE = 3;
  localparam int KIND_COMPLEX = 4;

  class workload_scheduler;
    program_builder builder;
    random_source random;
    int ready [32];              // first bundle that may read the register
    int writable [32];           // first bundle that may write it again
    int stored [bit [38:0]];     // last bundle that stored to a doubleword
    int complex_bundles [$];
    bit [31:0] sources;
    bit [31:0] destinations;
    int memory_base;
    int bundle;
    int branches;

    localparam int BASE_LOW = 28;
    localparam int BASE_HIGH = 29;

    function new(program_builder builder);
      this.builder = builder;
      random = builder.random;
      for (int r = 0; r < 32; r++) begin
        ready[r] = 0;
        writable[r] = 0;
      end
      branches = 0;
    endfunction

    function int bank_count(int bank);
      int count;
      count = 0;
      for (int r = bank; r < 32; r += 4) if (sources[r]) count++;
      return count;
    endfunction

    function bit source_fits(int r);
      if (ready[r] > bundle || destinations[r]) return 1'b0;
      if (sources[r]) return 1'b1;
      return bank_count(r % 4) < 2;
    endfunction

    function int pick_source();
      int r;
      for (int attempt = 0; attempt < 64; attempt++) begin
        r = random.below(32);
        if (r == BASE_LOW || r == BASE_HIGH) continue;
        if (source_fits(r)) begin
          sources[r] = 1'b1;
          return r;
        end
      end
      return -1;
    endfunction

    function int pick_destination();
      int r;
      for (int attempt = 0; attempt < 64; attempt++) begin
        r = random.below(32);
        if (r == BASE_LOW || r == BASE_HIGH) continue;
        if (writable[r] > bundle || destinations[r] || sources[r]) continue;
        destinations[r] = 1'b1;
        return r;
      end
      fail("workload: no free destination register");
      return 0;
    endfunction

    function void produced(int r, int latency, int busy);
      ready[r] = bundle + latency;
      writable[r] = bundle + busy;
    endfunction

    // a doubleword offset in the data area of one base register
    function bit [38:0] data_offset(int base, bit [1:0] size);
      int limit;
      limit = base == BASE_LOW ? 2048 : 1024;
      return 39'(random.below(limit)) & ~((39'd1 << size) - 39'd1);
    endfunction

    function bit [38:0] data_key(int base, bit [38:0] offset);
      return (base == BASE_LOW ? data_page(0) : data_page(1)) + (offset & ~39'd7);
    endfunction

    function void emit_integer();
      int rs1;
      int rs2;
      int rd;
      rs1 = pick_source();
      rs2 = random.chance(50) ? pick_source() : -1;
      rd = pick_destination();
      void'(builder.integer_op(7'(random.below(10)), rd, rs1, rs2, 32'(random.between(-2000, 2000))));
      produced(rd, 1, 1);
    endfunction

    function void emit_complex();
      int rs1;
      int rs2;
      int rd;
      rs1 = pick_source();
      rs2 = random.chance(60) ? pick_source() : -1;
      rd = pick_destination();
      void'(builder.complex_op(7'(random.below(112)), rd, rs1, rs2, builder.word()));
      produced(rd, 12, 14);
      complex_bundles.push_back(bundle);
    endfunction

    function void emit_load();
      int base;
      bit [1:0] size;
      bit [38:0] offset;
      int rd;
      base = memory_base;
      size = 2'(random.below(4));
      for (int attempt = 0; attempt < 32; attempt++) begin
        offset = data_offset(base, size);
        if (!stored.exists(data_key(base, offset)) || stored[data_key(base, offset)] + 40 < bundle) break;
      end
      rd = pick_destination();
      void'(builder.load({4'd0, random.chance(30), size}, rd, base, offset));
      produced(rd, 4, 6);
    endfunction

    function void emit_store();
      int base;
      int data;
      bit [1:0] size;
      bit [38:0] offset;
      base = memory_base;
      data = pick_source();
      size = 2'(random.below(4));
      offset = data_offset(base, size);
      stored[data_key(base, offset)] = bundle;
      void'(builder.store({5'b00010, size}, data, base, offset));
    endfunction

    // every twentieth branch is mispredicted
    function void emit_branch();
      int choice;
      int rs1;
      int rs2;
      int rd;
      bit [6:0] conditions [6];
      bit correct;
      conditions = '{OP_BEQ, OP_BNE, OP_BLT, OP_BGE, OP_BLTU, OP_BGEU};
      branches++;
      correct = branches % 20 != 10;
      choice = random.below(100);
      rd = -1;
      if (random.chance(20)) begin
        rd = pick_destination();
        produced(rd, 1, 1);
      end
      if (choice < 80) begin
        rs1 = pick_source();
        rs2 = random.chance(80) ? pick_source() : -1;
        void'(builder.branch(conditions[random.below(6)], rd, rs1, rs2, 32'(4 + 4 * random.between(1, 3)), correct));
      end else if (choice < 90) begin
        void'(builder.branch(OP_JAL, rd, -1, -1, 32'(4 + 4 * random.between(1, 3)), correct));
      end else begin
        void'(builder.branch(OP_JALR, rd, -1, -1, 32'(builder.region()), correct));
      end
    endfunction

    // one legal bundle of one memory operation and two of the integer-pipe classes, a branch last
    function void emit_bundle();
      int kinds [3];
      int memory_slot;
      bit has_branch;
      bit has_complex;
      sources = '0;
      destinations = '0;
      memory_base = random.chance(55) ? BASE_LOW : BASE_HIGH;
      sources[memory_base] = 1'b1;
      while (complex_bundles.size() > 0 && complex_bundles[0] + 10 <= bundle) void'(complex_bundles.pop_front());
      has_branch = random.below(1000) < 360;
      has_complex = random.below(1000) < 150 && complex_bundles.size() < 3;
      memory_slot = has_branch ? random.below(2) : random.below(3);
      for (int s = 0; s < 3; s++) kinds[s] = KIND_INTEGER;
      kinds[memory_slot] = random.below(3) < 2 ? KIND_LOAD : KIND_STORE;
      if (has_branch) kinds[2] = KIND_BRANCH;
      if (has_complex) begin
        for (int s = 0; s < 3; s++) begin
          if (kinds[s] == KIND_INTEGER) begin
            kinds[s] = KIND_COMPLEX;
            break;
          end
        end
      end
      for (int s = 0; s < 3; s++) begin
        case (kinds[s])
          KIND_INTEGER: emit_integer();
          KIND_BRANCH: emit_branch();
          KIND_LOAD: emit_load();
          KIND_STORE: emit_store();
          KIND_COMPLEX: emit_complex();
        endcase
      end
      bundle++;
    endfunction
  endclass

  function automatic test_plan build_workload(random_source random, int bundles);
    test_plan plan;
    program_builder builder;
    workload_scheduler scheduler;
    int start_count;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    builder.set_register(29, data_page(1));

    // warm-up of every line of the data area
    for (int line = 0; line < 32; line++) void'(builder.load(OP_LD, 1 + line % 8, 28, 39'(64 * line)));
    for (int line = 0; line < 16; line++) void'(builder.load(OP_LD, 1 + line % 8, 29, 39'(64 * line)));
    plan.pauses.push_back(builder.pause());

    // measured body
    plan.marks["body"] = builder.cursor;
    start_count = builder.count;
    scheduler = new(builder);
    scheduler.bundle = 0;
    for (int b = 0; b < bundles; b++) scheduler.emit_bundle();
    plan.numbers["body_operations"] = builder.count - start_count;
    plan.marks["tail"] = builder.cursor;
    plan.pauses.push_back(builder.pause());

    // idle with a load miss outstanding
    void'(builder.load(OP_LD, 1, 29, 39'h800));
    plan.pauses.push_back(builder.pause());
    builder.finish(plan);
    return plan;
  endfunction

  // LOAD TO USE

  function automatic test_plan build_load_to_use(random_source random);
    test_plan plan;
    program_builder builder;
    int positions [6][2];
    int load_slot;
    int complex_slot;
    int loaded;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    builder.set_register(29, data_page(1));
    for (int line = 0; line < 8; line++) void'(builder.load(OP_LD, 1, 28, 39'(64 * line)));
    plan.pauses.push_back(builder.pause());

    // bundle with the load and a complex marker, then the dependent complex operation
    positions = '{'{0, 1}, '{1, 0}, '{2, 0}, '{0, 2}, '{1, 2}, '{2, 1}};
    for (int k = 0; k < 6; k++) begin
      load_slot = positions[k][0];
      complex_slot = positions[k][1];
      loaded = 12 + k % 4;
      for (int s = 0; s < 3; s++) begin
        if (s == load_slot) void'(builder.load(OP_LD, loaded, 28, 39'(64 * k + 8)));
        else if (s == complex_slot) void'(builder.complex_op(7'h40 + 7'(k), 20 + k % 4, 2, -1, 32'(k)));
        else void'(builder.integer_op(OP_ADD, 5, 9, -1, 32'd1));
      end
      if (k % 2 == 0) begin
        void'(builder.complex_op(7'h60 + 7'(k), 24 + k % 4, loaded, -1, 32'd3));
        void'(builder.integer_op(OP_XOR, 6, 10, -1, 32'd7));
        void'(builder.load(OP_LD, 7, 28, 39'h1C0));
      end else begin
        void'(builder.integer_op(OP_XOR, 6, 10, -1, 32'd7));
        void'(builder.complex_op(7'h60 + 7'(k), 24 + k % 4, loaded, -1, 32'd3));
        void'(builder.load(OP_LD, 7, 28, 39'h1C0));
      end
      for (int p = 0; p < 4; p++) begin
        void'(builder.integer_op(OP_ADD, 3, 3, -1, 32'd1));
        void'(builder.integer_op(OP_ADD, 8, 8, -1, 32'd1));
        void'(builder.load(OP_LD, 17, 28, 39'h180));
      end
      plan.pauses.push_back(builder.pause());
    end

    // hit dependents at distances 1 to 6
    for (int d = 1; d <= 6; d++) begin
      void'(builder.load(OP_LW, 1, 28, 39'(64 * d + 4)));
      for (int i = 1; i < d; i++) void'(builder.integer_op(OP_ADD, 8 + i, 14 + i, -1, 32'(i)));
      void'(builder.integer_op(OP_ADD, 2 + d % 3, 1, -1, 32'(d)));
    end
    builder.finish(plan);
    return plan;
  endfunction

  // MISS HOLD

  function automatic test_plan build_miss(random_source random);
    test_plan plan;
    program_builder builder;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    builder.set_register(29, data_page(1));
    builder.set_register(30, data_page(2));
    void'(builder.load(OP_LD, 1, 29, 39'h0));
    void'(builder.load(OP_LD, 1, 30, 39'h0));
    plan.pauses.push_back(builder.pause());

    // missing load with dependents at distances 1 to 6
    for (int d = 1; d <= 6; d++) begin
      void'(builder.load(OP_LD, 1, 28, 39'(128 * d + 8)));
      for (int i = 1; i < d; i++) void'(builder.integer_op(OP_ADD, 8 + i, 14 + i, -1, 32'(i)));
      case (d % 3)
        0: void'(builder.integer_op(OP_ADD, 2, 1, -1, 32'(d)));
        1: void'(builder.complex_op(7'h30 + 7'(d), 3, 1, -1, 32'(d)));
        default: void'(builder.store(OP_SD, 1, 30, 39'(64 + 8 * d)));
      endcase
      builder.pad(3);
    end
    plan.pauses.push_back(builder.pause());

    // miss, then store, load, load in the next three cycles with bypassed operands
    void'(builder.load(OP_LD, 1, 28, 39'h400));
    void'(builder.integer_op(OP_ADD, 5, 5, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 9, 28, -1, 32'h80));
    void'(builder.store(OP_SD, 5, 30, 39'h100));
    void'(builder.integer_op(OP_ADD, 10, 29, -1, 32'h40));
    void'(builder.integer_op(OP_XOR, 6, 7, -1, 32'd5));
    void'(builder.load(OP_LD, 11, 10, 39'h8));
    void'(builder.integer_op(OP_ADD, 17, 29, -1, 32'h440));
    void'(builder.integer_op(OP_SUB, 14, 15, -1, 32'd2));
    void'(builder.load(OP_LW, 16, 17, 39'h10));
    void'(builder.integer_op(OP_ADD, 18, 11, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 19, 16, -1, 32'd1));
    void'(builder.store(OP_SD, 18, 30, 39'h108));
    void'(builder.integer_op(OP_ADD, 20, 19, -1, 32'd1));
    void'(builder.nop());
    plan.pauses.push_back(builder.pause());

    // an untranslated load beside an add and a complex operation, issued one cycle behind a miss
    builder.set_register(31, data_page(3));
    builder.pad(2);
    void'(builder.load(OP_LD, 1, 28, 39'h4C0));
    builder.pad(2);
    void'(builder.load(OP_LD, 2, 31, 39'h18));
    void'(builder.integer_op(OP_ADD, 20, 20, -1, 32'd1));
    void'(builder.complex_op(7'h21, 21, 22, -1, 32'd9));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // the same issued three cycles behind the miss, so it waits in RR
    builder.set_register(31, data_page(4));
    builder.pad(2);
    void'(builder.load(OP_LD, 1, 28, 39'h500));
    builder.pad(2);
    builder.pad(4);
    void'(builder.load(OP_LD, 2, 31, 39'h20));
    void'(builder.integer_op(OP_ADD, 20, 20, -1, 32'd1));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // the same with a younger mispredicted branch in the bundle (page 5)
    builder.set_register(31, data_page(5));
    builder.pad(2);
    void'(builder.load(OP_LD, 1, 28, 39'h540));
    builder.pad(2);
    void'(builder.integer_op(OP_ADD, 23, 23, -1, 32'd1));
    void'(builder.load(OP_LD, 2, 31, 39'h28));
    void'(builder.branch(OP_BNE, -1, 22, 24, 32'd12, 1'b0));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // a store to the missing line held in DC, in AG and in RR during the fill
    for (int d = 1; d <= 3; d++) begin
      void'(builder.load(OP_LD, 1, 28, 39'(12'h600 + 12'(128 * d))));
      builder.pad(2);
      for (int i = 1; i < d; i++) builder.pad(3);
      void'(builder.store(OP_SD, 8 + d, 28, 39'(12'h600 + 12'(128 * d) + 12'h18)));
      builder.pad(2);
    end
    builder.pad(6);
    for (int d = 1; d <= 3; d++) void'(builder.load(OP_LD, 12 + d, 28, 39'(12'h600 + 12'(128 * d) + 12'h18)));
    builder.finish(plan);
    return plan;
  endfunction

  // DRAINS

  function automatic test_plan build_drain(random_source random);
    test_plan plan;
    program_builder builder;
    bit [38:0] set_offset;
    int victim_page;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    builder.set_register(29, data_page(1));
    for (int p = 2; p <= 8; p++) void'(builder.load(OP_LD, 1, -1, data_page(p) + 39'hFC0 - 39'(64 * p)));
    void'(builder.load(OP_LD, 1, 29, 39'h40));
    plan.pauses.push_back(builder.pause());

    // a miss behind a tracked store to its line, a load behind a store to its doubleword, merges
    void'(builder.store(OP_SD, 5, 29, 39'h0));
    void'(builder.load(OP_LD, 6, 29, 39'h8));
    void'(builder.load(OP_LD, 7, 29, 39'h0));
    void'(builder.store(OP_SD, 8, 29, 39'h50));
    void'(builder.load(OP_LD, 9, 29, 39'h50));
    void'(builder.store(OP_SB, 10, 29, 39'h59));
    void'(builder.store(OP_SB, 11, 29, 39'h5D));
    void'(builder.store(OP_SH, 12, 29, 39'h5E));
    void'(builder.load(OP_LD, 13, 29, 39'h58));
    void'(builder.store(OP_SW, 14, 29, 39'h60));
    void'(builder.store(OP_SW, 15, 29, 39'h64));
    void'(builder.load(OP_LD, 16, 29, 39'h60));
    void'(builder.load(OP_LBU, 17, 29, 39'h63));
    void'(builder.store(OP_SD, 20, 29, 39'h68));
    void'(builder.store(OP_SD, 21, 29, 39'h70));
    void'(builder.store(OP_SD, 22, 29, 39'h78));
    void'(builder.store(OP_SB, 23, 29, 39'h69));
    void'(builder.store(OP_SH, 24, 29, 39'h72));
    void'(builder.store(OP_SW, 25, 29, 39'h7C));
    void'(builder.load(OP_LD, 20, 29, 39'h68));
    void'(builder.load(OP_LD, 21, 29, 39'h70));
    void'(builder.load(OP_LD, 22, 29, 39'h78));
    plan.pauses.push_back(builder.pause());

    // ten stores while drains are held
    for (int k = 0; k < 10; k++) void'(builder.store(OP_SD, 18 + k % 6, 29, 39'(12'h80 + 12'(8 * k))));
    for (int k = 0; k < 10; k++) void'(builder.load(OP_LD, 1 + k % 4, 29, 39'(12'h80 + 12'(8 * k))));
    plan.pauses.push_back(builder.pause());

    // a full set with a tracked store to every way, then misses that evict one way each
    set_offset = 39'h340;
    for (int p = 2; p <= 5; p++) void'(builder.load(OP_LD, 1, -1, data_page(p) + set_offset));
    plan.pauses.push_back(builder.pause());
    for (int round = 0; round < 2; round++) begin
      for (int p = 2; p <= 5; p++) begin
        void'(builder.store(OP_SD, 2 + p, -1, data_page(p) + set_offset + 39'(8 * round)));
      end
      void'(builder.load(OP_LD, 1, -1, data_page(6 + round) + set_offset + 39'(8 * round)));
      builder.pad(2);
      plan.pauses.push_back(builder.pause());
      void'(builder.load(OP_LD, 10, -1, data_page(6 + round) + set_offset + 39'(8 * round)));
      for (int p = 2; p <= 5; p++) begin
        void'(builder.load(OP_LD, 10 + p, -1, data_page(p) + set_offset + 39'(8 * round)));
      end
      plan.pauses.push_back(builder.pause());
    end

    // a store right behind a miss that replaces the store's way
    victim_page = -1;
    for (int p = 2; p <= 5; p++) begin
      if (builder.shadow.tag[13][builder.shadow.round_robin] == data_frame(p)) victim_page = p;
    end
    if (victim_page < 0) fail("builder: set 13 does not hold the expected lines");
    plan.numbers["victim_page"] = victim_page;
    void'(builder.load(OP_LD, 1, -1, data_page(8) + set_offset + 39'h10));
    builder.pad(2);
    void'(builder.store(OP_SD, 20, -1, data_page(victim_page) + set_offset + 39'h10));
    builder.pad(2);
    builder.pad(9);
    void'(builder.load(OP_LD, 21, -1, data_page(8) + set_offset + 39'h10));
    void'(builder.load(OP_LD, 22, -1, data_page(victim_page) + set_offset + 39'h10));
    builder.finish(plan);
    return plan;
  endfunction

  // RANDOM TRAFFIC

  class traffic_settings;
    int operations;
    int load_page_first;
    int load_pages;
    int store_page_first;
    int store_pages;
    int mispredict_percent;
    bit faults;
    int sets [4];

    function new();
      operations = 1000;
      load_page_first = 0;
      load_pages = 6;
      store_page_first = 0;
      store_pages = 6;
      mispredict_percent = 10;
      faults = 1'b1;
      sets = '{-1, -1, -1, -1};
    endfunction
  endclass

  // registers 24 to 27 hold page bases and are never written
  function automatic int general_register(random_source random);
    int r;
    r = random.below(28);
    if (r >= 24) r += 4;
    return r;
  endfunction

  function automatic void random_traffic(program_builder builder, traffic_settings settings);
    random_source random;
    int choice;
    bit [38:0] offset;
    bit [1:0] size;
    int sets [4];
    bit [6:0] conditions [8];
    random = builder.random;
    conditions = '{OP_BEQ, OP_BNE, OP_BLT, OP_BGE, OP_BLTU, OP_BGEU, 7'd2, 7'd11};
    for (int s = 0; s < 4; s++) sets[s] = settings.sets[s] >= 0 ? settings.sets[s] : random.below(64);
    settings.sets = sets;
    builder.set_register(24, data_page(settings.load_page_first));
    builder.set_register(26, data_page(settings.store_page_first));
    for (int n = 0; n < settings.operations; n++) begin
      choice = random.below(100);
      size = 2'(random.below(4));
      offset = 39'(64 * sets[random.below(4)] + random.below(64)) & ~((39'd1 << size) - 39'd1);
      if (choice < 38) begin
        void'(builder.integer_op(7'(random.below(16)), random.chance(90) ? general_register(random) : -1,
                                 random.chance(80) ? random.below(32) : -1,
                                 random.chance(50) ? random.below(32) : -1, 32'(random.between(-300, 300))));
      end else if (choice < 48) begin
        case (random.below(10))
          0: void'(builder.branch(OP_JALR, random.chance(30) ? general_register(random) : -1, -1, -1,
                                  32'(builder.region()), !random.chance(settings.mispredict_percent)));
          1: void'(builder.branch(OP_JAL, random.chance(30) ? general_register(random) : -1, -1, -1,
                                  32'(4 + 4 * random.between(1, 3)), !random.chance(settings.mispredict_percent)));
          default: void'(builder.branch(conditions[random.below(8)], random.chance(10) ? general_register(random) : -1,
                                        random.below(32), random.chance(80) ? random.below(32) : -1,
                                        32'(4 + 4 * random.between(1, 3)), !random.chance(settings.mispredict_percent)));
        endcase
      end else if (choice < 73) begin
        offset += 39'(random.below(settings.load_pages)) * 39'h1000;
        void'(builder.load({4'd0, random.chance(30), size}, random.chance(95) ? general_register(random) : -1, 24,
                           offset));
      end else if (choice < 86) begin
        offset += 39'(random.below(settings.store_pages)) * 39'h1000;
        void'(builder.store({5'b00010, size}, random.below(32), 26, offset));
      end else if (choice < 99 || !settings.faults) begin
        void'(builder.complex_op(7'(random.below(112)), general_register(random),
                                 random.chance(90) ? random.below(32) : -1,
                                 random.chance(60) ? random.below(32) : -1, builder.word()));
      end else begin
        void'(builder.load(OP_LD, general_register(random), -1, fault_page(random.below(2)) + offset));
      end
    end
  endfunction

  function automatic test_plan build_random(random_source random, int operations);
    test_plan plan;
    program_builder builder;
    traffic_settings settings;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    settings = new();
    settings.operations = operations;
    random_traffic(builder, settings);
    builder.pad(8);
    builder.finish(plan);
    return plan;
  endfunction

  // RESETS

  // program A runs until the core reset, B after it, C after the one-cycle reset
  function automatic test_plan build_resets(random_source random);
    test_plan plan;
    program_builder builder;
    traffic_settings settings;
    plan = new();

    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    settings = new();
    settings.operations = 3000;
    settings.load_page_first = 0;
    settings.load_pages = 4;
    settings.store_page_first = 4;
    settings.store_pages = 2;
    settings.faults = 1'b0;
    random_traffic(builder, settings);
    builder.halt();

    builder = new(plan, random);
    plan.marks["after_core_reset"] = builder.region();
    builder.start(plan.marks["after_core_reset"]);
    builder.initialise_registers();
    builder.set_register(24, data_page(0));
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) void'(builder.load(OP_LD, 1 + s, 24, 39'(p * 4096 + 64 * settings.sets[s])));
    end
    plan.pauses.push_back(builder.pause());
    settings.operations = 3000;
    settings.store_page_first = 6;
    settings.store_pages = 1;
    random_traffic(builder, settings);
    builder.halt();

    builder = new(plan, random);
    plan.marks["after_short_reset"] = builder.region();
    builder.start(plan.marks["after_short_reset"]);
    builder.initialise_registers();
    settings.operations = 1500;
    settings.store_page_first = 7;
    settings.store_pages = 1;
    random_traffic(builder, settings);
    builder.pad(8);
    builder.finish(plan);
    return plan;
  endfunction

  // PARITY

  function automatic test_plan build_parity(random_source random);
    test_plan plan;
    program_builder builder;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    for (int p = 1; p <= 4; p++) void'(builder.load(OP_LD, 1, -1, data_page(p) + 39'hFC0));
    plan.pauses.push_back(builder.pause());

    // injection armed at rest corrupts the victim's invalid write only
    void'(builder.load(OP_LD, 2, 28, 39'h080));
    plan.pauses.push_back(builder.pause());

    // injection armed during the fill corrupts the valid tag write
    void'(builder.load(OP_LD, 3, 28, 39'h0C8));
    plan.pauses.push_back(builder.pause());

    // one copy, shown by a hit, a store, a load, an eviction and a load
    void'(builder.load(OP_LD, 4, 28, 39'h0C8));
    void'(builder.store(OP_SD, 9, 28, 39'h0C8));
    builder.pad(12);
    void'(builder.load(OP_LD, 5, 28, 39'h0C8));
    for (int p = 1; p <= 4; p++) void'(builder.load(OP_LD, 6, -1, data_page(p) + 39'h0C0));
    void'(builder.load(OP_LD, 7, 28, 39'h0C8));
    void'(builder.load(OP_LD, 8, 28, 39'h0C8));
    plan.pauses.push_back(builder.pause());

    // checking off during the corrupted fill
    void'(builder.load(OP_LD, 10, 28, 39'h110));
    void'(builder.load(OP_LD, 11, 28, 39'h110));
    plan.pauses.push_back(builder.pause());

    // a store beside the corrupted line, with injection armed
    void'(builder.store(OP_SD, 9, -1, data_page(1) + 39'h110));
    plan.pauses.push_back(builder.pause());

    // checking on, with the line already repaired
    void'(builder.load(OP_LD, 12, 28, 39'h118));
    void'(builder.load(OP_LD, 13, 28, 39'h110));
    plan.pauses.push_back(builder.pause());

    // armed, then disarmed by writing 0
    void'(builder.load(OP_LD, 14, 28, 39'h180));
    void'(builder.load(OP_LD, 15, 28, 39'h180));
    builder.finish(plan);
    return plan;
  endfunction

  // BRANCHES

  function automatic test_plan build_branch(random_source random);
    test_plan plan;
    program_builder builder;
    bit [38:0] target;
    bit [38:0] wrong;
    bit [38:0] here;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    void'(builder.load(OP_LD, 1, 28, 39'h0));
    void'(builder.store(OP_SD, 1, -1, DUMP_BASE));
    plan.pauses.push_back(builder.pause());

    for (int present = 1; present >= 0; present--) begin
      // indirect jump to a wrong target, then to the right one
      target = builder.region();
      wrong = builder.region();
      builder.set_register(20, target);
      builder.pad(2);
      for (int k = 0; k < 6; k++) begin
        builder.place(wrong + 39'(4 * k), builder.make(k % 3 == 0 ? UNIT_MEMORY : (k % 3 == 1 ? UNIT_COMPLEX : UNIT_INTEGER),
                                                        k % 3 == 0 ? OP_SD : 7'd0, k % 3 == 0 ? -1 : 3 + k, 4, 5,
                                                        32'(DUMP_BASE + 39'h100)));
      end
      if (!present) builder.code.gaps[wrong] = 10;
      void'(builder.branch(OP_JALR, 6, 20, -1, 32'd0, 1'b0, wrong));
      if (!present) builder.gap(10);
      void'(builder.integer_op(OP_ADD, 7, 6, -1, 32'd1));
      builder.pad(2);
      target = builder.region();
      builder.set_register(20, target);
      builder.pad(2);
      here = builder.cursor;
      void'(builder.branch(OP_JALR, 8, 20, -1, 32'd0, 1'b1));
      if (!present) builder.gap(10);
      void'(builder.integer_op(OP_ADD, 9, 8, -1, 32'd1));
      builder.pad(2);

      // direct jump to a wrong target, then to the right one
      here = builder.cursor;
      wrong = here + 39'h40;
      if (!present) builder.code.gaps[wrong] = 10;
      void'(builder.branch(OP_JAL, 10, -1, -1, 32'h80, 1'b0, wrong));
      if (!present) builder.gap(10);
      void'(builder.integer_op(OP_ADD, 11, 10, -1, 32'd1));
      here = builder.cursor;
      void'(builder.branch(OP_JAL, -1, -1, -1, 32'h20, 1'b1));
      if (!present) builder.gap(10);
      builder.pad(2);

      // conditional branches in both directions, each right and wrong
      void'(builder.integer_op(OP_ADD, 12, -1, -1, 32'd5));
      void'(builder.integer_op(OP_ADD, 13, -1, -1, 32'd5));
      builder.pad(1);
      here = builder.cursor;
      if (!present) builder.code.gaps[here + 39'h4] = 10;
      void'(builder.branch(OP_BEQ, -1, 12, 13, 32'h10, 1'b0));
      if (!present) builder.gap(10);
      builder.pad(2);
      here = builder.cursor;
      if (!present) builder.code.gaps[here + 39'h10] = 10;
      void'(builder.branch(OP_BNE, -1, 12, 13, 32'h10, 1'b0));
      if (!present) builder.gap(10);
      builder.pad(2);
      void'(builder.branch(OP_BLT, -1, 12, 13, 32'h10, 1'b1));
      builder.pad(2);
      void'(builder.branch(OP_BGEU, -1, 12, 13, 32'h10, 1'b1));
      if (!present) builder.gap(10);
      builder.pad(2);
    end
    plan.pauses.push_back(builder.pause());

    // a mispredicted branch in slot 0 and slot 1 with wrong-path younger slots
    for (int slot = 0; slot < 2; slot++) begin
      builder.pad(3 - slot);
      here = builder.cursor;
      for (int k = 1; k <= 3; k++) begin
        builder.place(here + 39'(4 * k), builder.make(k == 1 ? UNIT_MEMORY : UNIT_INTEGER, k == 1 ? OP_SD : OP_ADD,
                                                       k == 1 ? -1 : 12 + k, 4, 5, 32'(DUMP_BASE + 39'h180)));
      end
      void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
      builder.pad(3);
    end

    // a redirect into the upper half of the address space, and a wrap past the top
    void'(builder.integer_op(OP_ADD, 21, -1, -1, 32'h40));
    void'(builder.integer_op(OP_SLL, 21, 21, -1, 32'd32));
    builder.pad(1);
    void'(builder.branch(OP_JALR, -1, 21, -1, 32'd0, 1'b0));
    builder.pad(3);
    void'(builder.integer_op(OP_ADD, 22, -1, -1, 32'hFFFF_FFF4));
    builder.pad(2);
    void'(builder.branch(OP_JALR, -1, 22, -1, 32'd0, 1'b1));
    void'(builder.integer_op(OP_ADD, 23, 23, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 23, 23, -1, 32'd1));
    void'(builder.branch(OP_BEQ, -1, 12, 23, 32'h20, 1'b0));
    builder.pad(3);
    target = builder.region();
    void'(builder.branch(OP_JALR, -1, -1, -1, 32'(target), 1'b0));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // wrong-path loads in DC, AG and RR at the cancel, whose registers the right path reads at once
    here = builder.cursor;
    builder.place(here + 39'h4, builder.make(UNIT_MEMORY, OP_LD, 13, 28, -1, 32'h8));
    builder.place(here + 39'h8, builder.make(UNIT_INTEGER, OP_ADD, 14, 9, -1, 32'd1));
    builder.place(here + 39'hC, builder.make(UNIT_MEMORY, OP_LD, 15, 28, -1, 32'h10));
    builder.place(here + 39'h10, builder.make(UNIT_INTEGER, OP_ADD, 16, 9, -1, 32'd2));
    builder.place(here + 39'h14, builder.make(UNIT_INTEGER, OP_ADD, 17, 9, -1, 32'd3));
    builder.place(here + 39'h18, builder.make(UNIT_MEMORY, OP_LD, 18, 28, -1, 32'h18));
    builder.place(here + 39'h1C, builder.make(UNIT_INTEGER, OP_ADD, 19, 9, -1, 32'd4));
    builder.place(here + 39'h20, builder.make(UNIT_INTEGER, OP_ADD, 20, 9, -1, 32'd5));
    void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
    void'(builder.integer_op(OP_ADD, 21, 13, 15, 32'd0));
    void'(builder.integer_op(OP_ADD, 22, 18, 14, 32'd0));
    void'(builder.store(OP_SD, 21, -1, DUMP_BASE + 39'h300));
    void'(builder.integer_op(OP_ADD, 23, 16, 17, 32'd0));
    void'(builder.integer_op(OP_ADD, 24, 19, 20, 32'd0));
    void'(builder.store(OP_SD, 22, -1, DUMP_BASE + 39'h308));
    plan.pauses.push_back(builder.pause());

    // a missing load older than a mispredicted branch in its bundle, and in the next bundle
    for (int slot = 0; slot < 2; slot++) begin
      void'(builder.load(OP_LD, 5, 28, 39'(12'h400 + 12'(64 * slot))));
      if (slot == 0) begin
        void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
      end else begin
        builder.pad(2);
        void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
      end
      void'(builder.integer_op(OP_ADD, 6, 5, -1, 32'd1));
      void'(builder.store(OP_SD, 6, -1, DUMP_BASE + 39'(12'h320 + 12'(8 * slot))));
      void'(builder.integer_op(OP_ADD, 7, 6, -1, 32'd1));
      plan.pauses.push_back(builder.pause());
    end

    // a missing load of each register older than a mispredicted branch, read at once on the right path
    for (int r = 0; r < 32; r++) begin
      void'(builder.load(OP_LD, r, -1, data_page(2) + 39'(64 * r)));
      builder.pad(2);
      void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
      void'(builder.store(OP_SD, r, -1, DUMP_BASE + 39'(12'h400 + 12'(8 * r))));
    end
    plan.pauses.push_back(builder.pause());

    // a hit of each register right behind a branch, read at once
    for (int line = 0; line < 4; line++) void'(builder.load(OP_LD, 1, -1, data_page(3) + 39'(64 * line)));
    builder.pad(3);
    for (int r = 0; r < 32; r++) begin
      void'(builder.branch(OP_JAL, -1, -1, -1, 32'h10, r % 2 == 1));
      void'(builder.load(OP_LD, r, -1, data_page(3) + 39'(8 * r)));
      void'(builder.store(OP_SD, r, -1, DUMP_BASE + 39'(12'h500 + 12'(8 * r))));
    end
    builder.finish(plan);
    return plan;
  endfunction

  // CREDITS

  function automatic test_plan build_credits(random_source random);
    test_plan plan;
    program_builder builder;
    bit [38:0] here;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    void'(builder.load(OP_LD, 1, 28, 39'h0));
    plan.pauses.push_back(builder.pause());

    // three dispatches keep their credits, so one credit is left
    for (int k = 0; k < 3; k++) void'(builder.complex_op(7'h10 + 7'(k), 1 + k, 6 + k, -1, 32'(k)));
    plan.pauses.push_back(builder.pause());

    // misprediction in slot 0 with a younger complex operation and load in the same bundle
    here = builder.cursor;
    builder.place(here + 39'h4, builder.make(UNIT_COMPLEX, 7'h55, 11, 9, -1, 32'd1));
    builder.place(here + 39'h8, builder.make(UNIT_MEMORY, OP_LD, 13, 28, -1, 32'h8));
    void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
    void'(builder.complex_op(7'h18, 12, 10, -1, 32'd2));
    void'(builder.integer_op(OP_ADD, 14, 11, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 15, 13, -1, 32'd1));
    plan.pauses.push_back(builder.pause());

    // misprediction in slot 2 with the complex operation and load in the next bundle
    void'(builder.integer_op(OP_ADD, 16, 16, -1, 32'd1));
    void'(builder.load(OP_LD, 17, 28, 39'h10));
    here = builder.cursor;
    builder.place(here + 39'h4, builder.make(UNIT_COMPLEX, 7'h56, 18, 9, -1, 32'd1));
    builder.place(here + 39'h8, builder.make(UNIT_MEMORY, OP_LD, 19, 28, -1, 32'h18));
    builder.place(here + 39'hC, builder.make(UNIT_INTEGER, OP_ADD, 20, 9, -1, 32'd1));
    void'(builder.branch(OP_JAL, -1, -1, -1, 32'h40, 1'b0));
    void'(builder.complex_op(7'h19, 21, 10, -1, 32'd2));
    void'(builder.integer_op(OP_ADD, 22, 18, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 23, 19, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 25, 20, -1, 32'd1));
    plan.pauses.push_back(builder.pause());

    // credits at zero, four dispatches and a fifth that waits for a credit
    for (int k = 0; k < 5; k++) void'(builder.complex_op(7'h28 + 7'(k), 1 + k, 6 + k, -1, 32'(k)));
    void'(builder.integer_op(OP_ADD, 26, 5, -1, 32'd1));
    builder.finish(plan);
    return plan;
  endfunction

  // MICRO-TLB

  function automatic test_plan build_tlb(random_source random);
    test_plan plan;
    program_builder builder;
    bit [38:0] here;
    plan = new();
    plan.pages.map(data_page(7)[38:12], data_frame(6));
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    builder.set_register(29, data_page(1));
    builder.set_register(30, data_page(2));
    void'(builder.load(OP_LD, 1, 28, 39'h0));
    void'(builder.load(OP_LD, 1, 29, 39'h0));
    plan.pauses.push_back(builder.pause());

    // TLB miss with younger integer, complex and branch operations in the same and next bundle
    void'(builder.load(OP_LD, 1, 30, 39'h8));
    void'(builder.integer_op(OP_ADD, 3, 3, -1, 32'd1));
    void'(builder.complex_op(7'h22, 4, 5, -1, 32'd3));
    void'(builder.integer_op(OP_ADD, 5, 1, -1, 32'd1));
    void'(builder.integer_op(OP_ADD, 6, 6, -1, 32'd1));
    void'(builder.branch(OP_BNE, -1, 5, 6, 32'h10, 1'b0));
    builder.pad(3);

    // store TLB miss in slot 1 with the complex operation in slot 2
    void'(builder.integer_op(OP_ADD, 7, 7, -1, 32'd1));
    void'(builder.store(OP_SW, 7, -1, data_page(3) + 39'h24));
    void'(builder.complex_op(7'h23, 8, 7, -1, 32'd3));
    builder.pad(3);

    // an older mispredicted branch removes a younger memory operation before its TLB request
    here = builder.cursor;
    builder.place(here + 39'h4, builder.make(UNIT_MEMORY, OP_LD, 9, -1, -1, 32'(data_page(5))));
    void'(builder.branch(OP_JAL, -1, -1, -1, 32'h20, 1'b0));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // refill held while decode offers operations
    void'(builder.load(OP_LD, 2, -1, data_page(4) + 39'h30));
    void'(builder.integer_op(OP_ADD, 10, 10, -1, 32'd1));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // faults leave no effect of the operation or any younger one, and the handler runs
    void'(builder.load(OP_LD, 11, -1, fault_page(0) + 39'h8));
    void'(builder.integer_op(OP_ADD, 12, 12, -1, 32'd1));
    void'(builder.complex_op(7'h24, 13, 5, -1, 32'd3));
    void'(builder.integer_op(OP_ADD, 14, 14, -1, 32'd1));
    builder.pad(3);
    void'(builder.integer_op(OP_ADD, 15, 15, -1, 32'd1));
    void'(builder.store(OP_SD, 15, -1, fault_page(1) + 39'h10));
    void'(builder.integer_op(OP_ADD, 16, 16, -1, 32'd1));
    builder.pad(3);
    plan.pauses.push_back(builder.pause());

    // a changed mapping moves page 6 from frame 6 to frame 9, and page 7 stays an alias of frame 6
    void'(builder.load(OP_LD, 17, -1, data_page(6) + 39'h48));
    void'(builder.store(OP_SD, 17, -1, data_page(6) + 39'h50));
    builder.pad(8);
    plan.pauses.push_back(builder.pause());
    builder.pages.map(data_page(6)[38:12], data_frame(9));
    builder.machine.tlb_clear();
    void'(builder.load(OP_LD, 18, -1, data_page(6) + 39'h48));
    void'(builder.store(OP_SD, 18, -1, data_page(6) + 39'h58));
    void'(builder.load(OP_LD, 19, -1, data_page(7) + 39'h50));
    void'(builder.load(OP_LD, 20, -1, data_page(9) + 39'h58));
    builder.pad(4);
    plan.pauses.push_back(builder.pause());

    // invalidate with a miss and a translated load in flight
    void'(builder.load(OP_LD, 21, 28, 39'h7C0));
    builder.pad(2);
    void'(builder.load(OP_LD, 22, 28, 39'h0));
    builder.pad(2);
    builder.pad(3);
    builder.pad(3);
    builder.code.actions[builder.cursor] = ACTION_TLB_CLEAR;
    void'(builder.load(OP_LD, 23, 28, 39'h8));
    builder.pad(3);

    // sixteen pages fill the micro-TLB, a seventeenth replaces the oldest, round robin
    for (int p = 0; p < DATA_PAGES; p++) void'(builder.load(OP_LD, 24, -1, data_page(p) + 39'h140));
    void'(builder.load(OP_LD, 25, 28, 39'h148));
    void'(builder.store(OP_SD, 25, -1, DUMP_BASE + 39'h200));
    void'(builder.load(OP_LD, 26, 28, 39'h150));
    void'(builder.load(OP_LD, 27, -1, data_page(1) + 39'h150));
    void'(builder.load(OP_LD, 26, -1, data_page(2) + 39'h150));
    builder.finish(plan);
    return plan;
  endfunction

  // CACHE DISABLED

  function automatic test_plan build_cache_off(random_source random);
    test_plan plan;
    program_builder builder;
    plan = new();
    builder = new(plan, random);
    plan.entry = builder.region();
    builder.start(plan.entry);
    builder.initialise_registers();
    builder.set_register(28, data_page(0));
    void'(builder.load(OP_LD, 1, 28, 39'h200));
    void'(builder.load(OP_LD, 1, 28, 39'h240));
    plan.pauses.push_back(builder.pause());

    // with the cache off stores reach memory only and every load misses and takes its beat
    void'(builder.load(OP_LD, 4, 28, 39'h250));
    void'(builder.load(7'd7, 3, 28, 39'h218));
    void'(builder.store(OP_SD, 5, 28, 39'h208));
    void'(builder.load(OP_LD, 6, 28, 39'h208));
    void'(builder.load(OP_LD, 7, 28, 39'h208));
    void'(builder.load(OP_LB, 8, 28, 39'h217));
    void'(builder.load(OP_LHU, 9, 28, 39'h22A));
    void'(builder.load(OP_LW, 10, 28, 39'h23C));
    void'(builder.load(OP_LD, 11, 28, 39'h280));
    void'(builder.store(OP_SW, 12, 28, 39'h244));
    void'(builder.load(OP_LD, 13, 28, 39'h240));
    plan.pauses.push_back(builder.pause());

    // with the cache on again nothing from before may hit
    void'(builder.load(OP_LD, 14, 28, 39'h208));
    void'(builder.load(OP_LD, 15, 28, 39'h208));
    void'(builder.load(OP_LD, 16, 28, 39'h240));
    void'(builder.store(OP_SD, 16, 28, 39'h248));
    builder.pad(10);
    void'(builder.load(OP_LD, 17, 28, 39'h248));
    builder.finish(plan);
    return plan;
  endfunction

endpackage
