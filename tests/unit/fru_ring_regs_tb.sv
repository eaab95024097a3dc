// Unit testbench for fru_ring and fru_regs across the two clocks, with resets in mid-transfer.
module fru_ring_regs_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import fru_pkg::*;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst;
  logic ring_rst;

  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic cross_req;
  logic cross_write;
  logic [9:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic [31:0] cross_rdata;
  logic core_in_reset;
  logic run = 1'b0;
  logic no_context_open = 1'b0;
  events_t events = '0;
  config_t cfg;

  fru_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst)
  );

  fru_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst(ring_rst)
  );

  fru_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .test_en(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .core_in_reset(core_in_reset)
  );

  fru_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(1'b0),
    .run(run),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .core_in_reset(core_in_reset),
    .no_context_open(no_context_open),
    .events(events),
    .cfg(cfg)
  );

  // core_clk at 900 MHz, ring_clk at 125 MHz, unrelated phases
  localparam int CORE_HALF = 556;
  localparam int RING_HALF = 4000;

  initial begin
    #($urandom_range(2000));
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #($urandom_range(8000));
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Stand-in for the macro clear after core reset
  int clear_count;

  always @(posedge core_clk) begin
    if (core_rst) begin
      clear_count <= 0;
      run <= 1'b0;
    end else if (clear_count < 64) begin
      clear_count <= clear_count + 1;
    end else begin
      run <= 1'b1;
    end
  end

  // Register model
  logic [31:0] model [16'h20];
  logic [31:0] reset_value [16'h20];
  logic [31:0] width_mask [16'h20];
  logic [16'h1f:0] unknown;
  int core_reset_epoch = 0;
  int core_accesses = 0;

  function automatic int model_index(input logic [9:0] address);
    if (address < 10'h020) begin
      return int'(address);
    end
    return 31;
  endfunction

  task automatic reset_model();
    for (int i = 0; i < 32; i++) begin
      model[i] = reset_value[i];
    end
    unknown = '0;
  endtask

  // Core side checks
  logic event_mode = 1'b1;
  events_t directed_events = '0;
  logic sig_mask_check_ready = 1'b0;
  logic no_context_open_previous;
  logic [63:0] sig_mask_written_previous;
  logic [63:0] sig_mask_active_previous;
  int mask_changes = 0;

  always @(posedge core_clk) begin
    if (u_regs.access) begin
      core_accesses++;
    end
    no_context_open <= ($urandom_range(9) == 0);
    if (event_mode) begin
      events <= COUNTERS'({$urandom, $urandom}) & COUNTERS'({$urandom, $urandom});
    end else begin
      events <= directed_events;
    end

    if (!core_rst && sig_mask_check_ready && $isunknown({cross_ack, core_in_reset, cfg})) begin
      fail("core output unknown after core reset");
    end

    no_context_open_previous <= no_context_open;
    sig_mask_written_previous <= u_regs.sig_mask_written;
    sig_mask_active_previous <= cfg.sig_mask;
    sig_mask_check_ready <= !core_rst;
    if (!core_rst && sig_mask_check_ready && cfg.sig_mask != sig_mask_active_previous) begin
      checks++;
      mask_changes++;
      if (!no_context_open_previous || cfg.sig_mask != sig_mask_written_previous) begin
        fail("signature mask changed while a context was open");
      end
    end
  end

  // Ring master
  typedef struct {
    logic valid;
    logic [1:0] kind;
    logic [9:0] addr;
    logic [31:0] data;
    int epoch;
    int accesses;
    longint age;
  } request_t;

  request_t in_flight;
  logic sampled_valid = 1'b0;
  logic [47:0] sampled_data = '0;
  logic sampled_in_reset = 1'b1;
  int sampled_epoch = 0;
  int sampled_accesses = 0;
  int emitted_accesses = 0;
  logic started = 1'b0;
  int inject_percent = 60;
  int forced_inject = 0;
  int sequence_number = 0;

  int accepted_count = 0;
  int refused_count = 0;
  int response_count = 0;
  int abort_count = 0;
  int forwarded_count = 0;
  int dropped_by_ring_reset = 0;
  int read_checks = 0;
  int first_cycle_requests = 0;

  function automatic logic [9:0] random_address();
    case ($urandom_range(9))
      0: return 10'($urandom);
      1, 2: return 10'h010 + 10'($urandom_range(COUNTERS - 1));
      3: return 10'($urandom_range(10'h00f, 10'h006));
      default: return 10'($urandom_range(5));
    endcase
  endfunction

  task automatic answer(input logic [47:0] flit);
    logic [1:0] kind;
    logic [3:0] hop;
    logic [9:0] address;
    logic [31:0] data;
    int index;
    kind = flit[47:46];
    hop = flit[45:42];
    address = flit[41:32];
    data = flit[31:0];
    checks++;
    if (!in_flight.valid) begin
      fail($sformatf("answer %h with no request in flight", flit));
      return;
    end
    if (hop != 4'd0 || address != in_flight.addr) begin
      fail($sformatf("answer %h does not match request at %h", flit, in_flight.addr));
    end
    index = model_index(address);
    if (kind == FLIT_RESPONSE) begin
      response_count++;
      if (emitted_accesses - in_flight.accesses != 1) begin
        fail($sformatf("response after %0d core accesses (kind %0d addr %h data %h epoch %0d/%0d)", emitted_accesses - in_flight.accesses, in_flight.kind, in_flight.addr, in_flight.data, in_flight.epoch, core_reset_epoch));
      end
      if (in_flight.kind == FLIT_WRITE) begin
        if (data != in_flight.data) begin
          fail("write response without the written data");
        end
        if (in_flight.epoch == core_reset_epoch && address < 10'h020) begin
          if (address >= REG_COUNTER_BASE) begin
            model[index] = 32'd0;
          end else begin
            model[index] = in_flight.data & width_mask[index];
          end
          unknown[index] = 1'b0;
        end
      end else if (in_flight.epoch == core_reset_epoch && !unknown[index] && (address < REG_COUNTER_BASE || !event_mode)) begin
        read_checks++;
        if (address >= 10'h020) begin
          if (data != 32'd0) begin
            fail($sformatf("read of unmapped %h gave %h", address, data));
          end
        end else if (data != model[index]) begin
          fail($sformatf("read of %h gave %h, expected %h", address, data, model[index]));
        end
      end
    end else if (kind == FLIT_RETRY) begin
      abort_count++;
      if (data != in_flight.data) begin
        fail("retry without the request data");
      end
      if (emitted_accesses - in_flight.accesses > 1 || (emitted_accesses != in_flight.accesses && in_flight.epoch == core_reset_epoch)) begin
        fail("retry for a request that the core served");
      end
    end else begin
      fail($sformatf("request kind %0d coming back", kind));
    end
    in_flight.valid = 1'b0;
  endtask

  logic ring_rst_previous = 1'b1;

  always @(posedge ring_clk) begin
    logic [1:0] kind;
    logic [3:0] hop;
    logic taken;

    // what left the node for the flit it sampled at the previous edge
    kind = sampled_data[47:46];
    hop = sampled_data[45:42];
    taken = sampled_valid && (kind == FLIT_READ || kind == FLIT_WRITE) && hop == 4'd0;
    if (started && !ring_rst && !ring_rst_previous && $isunknown({ring_out_valid, ring_out_data, cross_req})) begin
      fail("ring output unknown after ring reset");
    end
    if (sampled_in_reset) begin
      if (ring_out_valid && ring_rst_previous && started) begin
        fail("ring output during ring reset");
      end
    end else if (sampled_valid && !taken) begin
      checks++;
      forwarded_count++;
      if (!ring_out_valid || ring_out_data != {kind, hop - 4'd1, sampled_data[41:0]}) begin
        fail($sformatf("flit %h forwarded as %h", sampled_data, ring_out_data));
      end
    end else if (taken) begin
      if (ring_out_valid && ring_out_data == {FLIT_RETRY, 4'd0, sampled_data[41:0]}) begin
        checks++;
        refused_count++;
      end else begin
        if (ring_out_valid) begin
          answer(ring_out_data);
        end
        checks++;
        if (in_flight.valid) begin
          fail("request taken while another was still open");
        end
        accepted_count++;
        in_flight.valid = 1'b1;
        in_flight.kind = kind;
        in_flight.addr = sampled_data[41:32];
        in_flight.data = sampled_data[31:0];
        in_flight.epoch = sampled_epoch;
        in_flight.accesses = sampled_accesses;
        in_flight.age = 0;
      end
    end else if (ring_out_valid) begin
      answer(ring_out_data);
    end

    // a ring reset drops the open request, and a write may or may not have reached the core
    if (ring_rst) begin
      if (in_flight.valid) begin
        dropped_by_ring_reset++;
        if (in_flight.kind == FLIT_WRITE) begin
          unknown[model_index(in_flight.addr)] = 1'b1;
        end
      end
      in_flight.valid = 1'b0;
    end

    if (in_flight.valid) begin
      in_flight.age++;
      if (in_flight.age == 200) begin
        fail($sformatf("request at %h never answered", in_flight.addr));
      end
    end

    // next flit
    sampled_valid <= ring_in_valid;
    sampled_data <= ring_in_data;
    sampled_in_reset <= ring_rst || !started;
    sampled_epoch <= core_reset_epoch;
    sampled_accesses <= core_accesses;
    emitted_accesses <= core_accesses;
    ring_rst_previous <= ring_rst;
    if (!ring_rst && ring_rst_previous) begin
      forced_inject = 2;
    end
    if (directed_pending) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= directed_flit;
      directed_pending = 1'b0;
    end else if (forced_inject > 0 || $urandom_range(99) < inject_percent) begin
      logic [1:0] new_kind;
      logic [3:0] new_hop;
      if (forced_inject == 2) begin
        first_cycle_requests++;
      end
      sequence_number++;
      new_hop = ($urandom_range(3) == 0 && forced_inject == 0) ? 4'($urandom) : 4'd0;
      new_kind = 2'($urandom_range(1));
      if ($urandom_range(9) == 0 && forced_inject == 0) begin
        new_kind = 2'($urandom_range(3, 2));
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= {new_kind, new_hop, random_address(), 16'(sequence_number), 16'($urandom)};
      if (forced_inject > 0) begin
        forced_inject--;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end

    // configuration outputs against the model while nothing is open
    if (!in_flight.valid && !core_in_reset && !core_rst && unknown[5:0] == '0 && !cross_req && !cross_ack) begin
      checks++;
      if (cfg.policy_last != model[0][7:0] || cfg.timeout != model[1][5:0] || cfg.tick != model[2][23:0]
          || cfg.max_len != model[3][14:0]) begin
        fail("configuration outputs differ from the registers written");
      end
    end
  end

  // Reset drivers
  int core_resets = 0;
  int ring_resets = 0;
  int both_resets = 0;
  int phase_hits [6];

  function automatic int crossing_phase();
    if (u_ring.state == u_ring.S_REQUEST && !cross_ack) begin
      return 1;
    end else if (u_ring.state == u_ring.S_REQUEST && cross_ack) begin
      return 2;
    end else if (u_ring.state == u_ring.S_RELEASE && cross_ack) begin
      return 3;
    end else if (u_ring.state == u_ring.S_RELEASE && !cross_ack) begin
      return 4;
    end else if (u_ring.response_valid) begin
      return 5;
    end
    return 0;
  endfunction

  task automatic wait_for_phase(input int phase);
    int waited = 0;
    while (crossing_phase() != phase && waited < 20000) begin
      #(37);
      waited++;
    end
    phase_hits[crossing_phase()]++;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    core_reset_epoch++;
    reset_model();
    core_resets++;
    repeat (32) @(posedge core_clk);
    #($urandom_range(500));
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    ring_resets++;
    repeat (4) @(posedge ring_clk);
    #($urandom_range(3000));
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    both_resets++;
    fork
      core_reset_pulse();
      begin
        #($urandom_range(20000));
        ring_reset_pulse();
      end
    join
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Requests until every register has answered, retrying refused ones
  task automatic quiet_check(input string phase);
    inject_percent = 0;
    ring_cycles(300);
    checks++;
    if (in_flight.valid || cross_req || cross_ack) begin
      fail($sformatf("%s: crossing still open after traffic stopped", phase));
    end
  endtask

  initial begin
    for (int i = 0; i < 32; i++) begin
      reset_value[i] = 32'd0;
      width_mask[i] = 32'hffffffff;
    end
    reset_value[1] = 32'd8;
    reset_value[2] = 32'd1048576;
    reset_value[3] = 32'd16384;
    reset_value[4] = 32'hffffffff;
    reset_value[5] = 32'hffffffff;
    width_mask[0] = 32'h000000ff;
    width_mask[1] = 32'h0000003f;
    width_mask[2] = 32'h00ffffff;
    width_mask[3] = 32'h00007fff;
    for (int i = 6; i < 32; i++) begin
      width_mask[i] = 32'd0;
    end
    reset_model();
    in_flight.valid = 1'b0;

    // both resets from a random start state
    #(20000);
    started = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(40);

    // plain traffic
    inject_percent = 60;
    ring_cycles(3000);
    quiet_check("plain traffic");

    // counters without events: clear, count a known number, read back
    event_mode = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      write_until_done(REG_COUNTER_BASE + 10'(i), $urandom);
    end
    for (int n = 0; n < 40; n++) begin
      @(negedge core_clk);
      for (int i = 0; i < COUNTERS; i++) begin
        directed_events[i] = (n < i + 3);
      end
    end
    @(negedge core_clk);
    directed_events = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      model[16 + i] = 32'(i + 3);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_until_done(REG_COUNTER_BASE + 10'(i));
    end

    // an event in the cycle of a clearing write is kept
    clear_with_event();
    event_mode = 1'b1;

    // core reset alone, in each phase of a crossing
    inject_percent = 70;
    for (int i = 0; i < 60; i++) begin
      wait_for_phase(i % 6);
      #($urandom_range(1200));
      core_reset_pulse();
      ring_cycles($urandom_range(30, 2));
    end
    quiet_check("core resets");

    // ring reset alone, in each phase of a crossing
    inject_percent = 70;
    for (int i = 0; i < 60; i++) begin
      wait_for_phase(i % 6);
      #($urandom_range(1200));
      ring_reset_pulse();
      ring_cycles($urandom_range(30, 2));
    end
    quiet_check("ring resets");

    // both resets, overlapping in random ways
    inject_percent = 70;
    for (int i = 0; i < 40; i++) begin
      wait_for_phase(i % 6);
      #($urandom_range(1200));
      both_reset_pulse();
      ring_cycles($urandom_range(30, 2));
    end
    quiet_check("both resets");

    // every register answers again
    inject_percent = 0;
    for (int i = 0; i < 6; i++) begin
      read_until_done(10'(i));
    end

    checks++;
    for (int p = 1; p < 6; p++) begin
      if (phase_hits[p] == 0) begin
        fail($sformatf("no reset in crossing phase %0d", p));
      end
    end
    $display("fru_ring_regs_tb: %0d accepted, %0d refused, %0d responses, %0d retries after acceptance, %0d dropped by ring reset, %0d forwarded",
      accepted_count, refused_count, response_count, abort_count, dropped_by_ring_reset, forwarded_count);
    $display("fru_ring_regs_tb: %0d read values checked, %0d mask changes, %0d requests in the first cycle after ring reset",
      read_checks, mask_changes, first_cycle_requests);
    $display("fru_ring_regs_tb: resets core %0d, ring %0d, both %0d; phases hit %0d %0d %0d %0d %0d %0d",
      core_resets, ring_resets, both_resets, phase_hits[0], phase_hits[1], phase_hits[2], phase_hits[3], phase_hits[4], phase_hits[5]);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "fru_ring_regs_tb failed");
    end
    $finish;
  end

  // Directed requests: offer one flit, and offer it again until it gets a response
  logic directed_pending = 1'b0;
  logic [47:0] directed_flit;

  task automatic directed(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data);
    int tries = 0;
    logic done = 1'b0;
    inject_percent = 0;
    while (!done && tries < 100) begin
      int responses;
      int refusals;
      int retries;
      int waited = 0;
      tries++;
      while (in_flight.valid) begin
        @(posedge ring_clk);
      end
      responses = response_count;
      refusals = refused_count;
      retries = abort_count;
      sequence_number++;
      directed_flit = {kind, 4'd0, address, data};
      directed_pending = 1'b1;
      while (directed_pending) begin
        @(posedge ring_clk);
      end
      while (refused_count == refusals && response_count == responses && abort_count == retries && waited < 300) begin
        @(posedge ring_clk);
        waited++;
      end
      done = (response_count != responses);
    end
    checks++;
    if (!done) begin
      fail($sformatf("no response at %h after %0d tries", address, tries));
    end
  endtask

  task automatic write_until_done(input logic [9:0] address, input logic [31:0] data);
    directed(FLIT_WRITE, address, data);
  endtask

  task automatic read_until_done(input logic [9:0] address);
    directed(FLIT_READ, address, 32'(sequence_number));
  endtask

  // Predict the core-side access from the first synchronizer stage and raise the event with it
  task automatic clear_with_event();
    int counter = CNT_COLLISION;
    logic [9:0] address;
    address = REG_COUNTER_BASE + 10'(counter);
    fork
      write_until_done(address, 32'h0);
      begin
        wait (u_regs.u_req_sync.stage1 && !u_regs.u_req_sync.stage2 && !cross_ack && cross_write && cross_addr == address);
        @(negedge core_clk);
        directed_events[counter] = 1'b1;
        @(negedge core_clk);
        directed_events[counter] = 1'b0;
      end
    join
    model[16 + counter] = 32'd1;
    read_until_done(address);
  endtask

endmodule
