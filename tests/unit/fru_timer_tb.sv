// Unit testbench for fru_timer, with a random allocate, close and release workload.
module fru_timer_tb;
  import fru_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  config_t cfg;
  logic init_done;
  logic [CONTEXTS-1:0] ctx_open;
  logic insert;
  logic [CTX_BITS-1:0] insert_ctx;
  logic [SLOT_BITS-1:0] insert_slot;
  logic expire_valid;
  logic [CTX_BITS-1:0] expire_ctx;
  logic [SLOT_BITS-1:0] expire_slot;
  logic expire_take;
  logic clear;
  logic [CTX_BITS-1:0] clear_ctx;
  logic [SLOT_BITS-1:0] clear_slot;
  logic clear_ready;

  fru_timer dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .cfg(cfg),
    .init_done(init_done),
    .ctx_open(ctx_open),
    .insert(insert),
    .insert_ctx(insert_ctx),
    .insert_slot(insert_slot),
    .expire_valid(expire_valid),
    .expire_ctx(expire_ctx),
    .expire_slot(expire_slot),
    .expire_take(expire_take),
    .clear(clear),
    .clear_ctx(clear_ctx),
    .clear_slot(clear_slot),
    .clear_ready(clear_ready)
  );

  always #5 clk = !clk;

  // Context model
  logic [CONTEXTS-1:0] allocated;
  logic [SLOT_BITS-1:0] record_slot [CONTEXTS];
  longint insert_cycle [CONTEXTS];
  logic [CONTEXTS-1:0] release_wanted;
  int unsigned latched_timeout [CONTEXTS];

  longint cycle = 0;
  int errors = 0;
  int checks = 0;
  int expiries = 0;
  int inserts = 0;
  int releases = 0;
  int insert_at_merge = 0;
  int row_size = 0;
  int largest_row = 0;
  int clear_in_insert_row = 0;
  int clear_in_expiring_row = 0;
  int clear_in_macro = 0;

  // Test knobs
  int insert_percent = 0;
  int close_percent = 0;
  int take_percent = 100;
  logic take_enable;
  logic [SLOT_BITS-1:0] last_slot;
  logic [CTX_BITS-1:0] last_ctx;
  logic last_valid;
  logic check_lower_bound;
  logic fill_mode = 1'b0;
  logic check_tick_period = 1'b0;
  longint last_due = 0;

  assign expire_take = expire_valid && take_enable && ctx_open[expire_ctx];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Workload and checks, all on the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    take_enable <= ($urandom_range(99) < take_percent);

    // ticks fall due every cfg.tick cycles and wait only for a release clear or a row still being issued
    if (dut.init_done && dut.prescale >= dut.tick_length - 24'd1) begin
      if (check_tick_period && last_due != 0 && cycle - last_due != longint'(cfg.tick)) begin
        fail($sformatf("tick due after %0d cycles", cycle - last_due));
      end
      last_due <= cycle;
    end
    if (dut.state == dut.S_MERGE_WRITE && check_tick_period && cycle - last_due > 4) begin
      fail($sformatf("tick taken %0d cycles after it fell due", cycle - last_due));
    end

    if (dut.state == dut.S_EXPIRE_WRITE) begin
      last_valid <= 1'b0;
      row_size <= 0;
    end

    if (!rst && $isunknown({init_done, expire_valid, clear_ready, insert_slot, expire_slot})) begin
      fail("control output unknown after reset");
    end

    if (!rst && init_done) begin
      // expiry taken
      if (expire_take) begin
        checks++;
        expiries++;
        if (!allocated[expire_ctx]) begin
          fail($sformatf("expiry for free context %0d", expire_ctx));
        end else if (expire_slot != record_slot[expire_ctx]) begin
          fail($sformatf("expiry of context %0d in slot %0d, recorded slot %0d", expire_ctx, expire_slot, record_slot[expire_ctx]));
        end
        if (check_lower_bound && (cycle - insert_cycle[expire_ctx] < (longint'(latched_timeout[expire_ctx]) - 1) * longint'(cfg.tick))) begin
          fail($sformatf("context %0d expired after %0d cycles", expire_ctx, cycle - insert_cycle[expire_ctx]));
        end
        if (last_valid && last_slot == expire_slot && expire_ctx <= last_ctx) begin
          fail($sformatf("context %0d issued after %0d in one row", expire_ctx, last_ctx));
        end
        last_valid <= 1'b1;
        last_slot <= expire_slot;
        last_ctx <= expire_ctx;
        row_size <= row_size + 1;
        if (row_size + 1 > largest_row) begin
          largest_row <= row_size + 1;
        end
        ctx_open[expire_ctx] <= 1'b0;
        release_wanted[expire_ctx] <= 1'b1;
      end

      // release
      if (clear && clear_ready) begin
        checks++;
        releases++;
        allocated[clear_ctx] <= 1'b0;
        release_wanted[clear_ctx] <= 1'b0;
        clear <= 1'b0;
      end else if (!clear) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (release_wanted[c] && !ctx_open[c] && $urandom_range(3) == 0) begin
            if (dut.insert_row[c]) begin
              clear_in_insert_row++;
            end else if (dut.expiring_row[c]) begin
              clear_in_expiring_row++;
            end else begin
              clear_in_macro++;
            end
            clear <= 1'b1;
            clear_ctx <= CTX_BITS'(c);
            clear_slot <= record_slot[c];
            break;
          end
        end
      end

      // close open contexts at random, as a completion would
      if ($urandom_range(999) < close_percent) begin
        automatic int c = $urandom_range(CONTEXTS - 1);
        if (ctx_open[c] && !(expire_take && expire_ctx == CTX_BITS'(c))) begin
          ctx_open[c] <= 1'b0;
          release_wanted[c] <= 1'b1;
        end
      end

      // allocate
      if (insert) begin
        inserts++;
        if (dut.state == dut.S_MERGE_WRITE) begin
          insert_at_merge++;
        end
        allocated[insert_ctx] <= 1'b1;
        ctx_open[insert_ctx] <= 1'b1;
        record_slot[insert_ctx] <= insert_slot;
        insert_cycle[insert_ctx] <= cycle;
        latched_timeout[insert_ctx] <= (dut.timeout < 6'd2) ? 2 : int'(dut.timeout);
      end
      insert <= 1'b0;
      if (fill_mode) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (!allocated[c] && !(insert && insert_ctx == CTX_BITS'(c))) begin
            insert <= 1'b1;
            insert_ctx <= CTX_BITS'(c);
            break;
          end
        end
      end else if ($urandom_range(99) < insert_percent) begin
        automatic int c = $urandom_range(CONTEXTS - 1);
        if (!allocated[c] && !(insert && insert_ctx == CTX_BITS'(c))) begin
          insert <= 1'b1;
          insert_ctx <= CTX_BITS'(c);
        end
      end
    end
  end

  // Closed contexts must leave the expiry output within two cycles
  logic [CONTEXTS-1:0] open_delayed;
  logic [CONTEXTS-1:0] open_delayed2;

  always @(posedge clk) begin
    open_delayed <= ctx_open;
    open_delayed2 <= open_delayed;
    if (!rst && expire_valid && !ctx_open[expire_ctx] && !open_delayed[expire_ctx] && !open_delayed2[expire_ctx]) begin
      fail($sformatf("expiry offered for context %0d closed two cycles ago", expire_ctx));
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic drain_all(input int limit);
    int waited = 0;
    insert_percent = 0;
    while ((allocated != '0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (allocated != '0) begin
      fail($sformatf("%0d contexts never expired or released", $countones(allocated)));
    end
  endtask

  initial begin
    cfg = '0;
    cfg.tick = 24'd64;
    cfg.timeout = 6'd3;
    cfg.max_len = 15'd16384;
    cfg.sig_mask = '1;
    ctx_open = '0;
    allocated = '0;
    release_wanted = '0;
    insert = 1'b0;
    insert_ctx = '0;
    clear = 1'b0;
    clear_ctx = '0;
    clear_slot = '0;
    take_enable = 1'b1;
    last_valid = 1'b0;
    last_slot = '0;
    last_ctx = '0;
    check_lower_bound = 1'b1;

    // reset and clear of the wheel
    wait_cycles(4);
    rst = 1'b0;
    begin
      automatic int waited = 0;
      while (!init_done && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (waited < 64 || waited > 66) begin
        fail($sformatf("init_done after %0d cycles", waited));
      end
    end

    // steady traffic, fixed timeout
    insert_percent = 10;
    close_percent = 20;
    check_tick_period = 1'b1;
    wait_cycles(20000);
    check_tick_period = 1'b0;
    drain_all(5000);

    // timeout changes in mid traffic
    check_lower_bound = 1'b0;
    insert_percent = 20;
    for (int i = 0; i < 40; i++) begin
      wait_cycles($urandom_range(300, 20));
      cfg.timeout = 6'($urandom_range(12));
    end
    drain_all(10000);

    // a full row of 256, then the shortest tick while it is taken slowly
    cfg.tick = 24'd1024;
    cfg.timeout = 6'd2;
    close_percent = 0;
    fill_mode = 1'b1;
    wait_until_all_allocated();
    fill_mode = 1'b0;
    cfg.tick = 24'd64;
    take_percent = 30;
    drain_all(20000);
    take_percent = 100;

    // expiries held back for several ticks while insertions go on
    take_percent = 0;
    insert_percent = 5;
    close_percent = 5;
    wait_cycles(2000);
    insert_percent = 50;
    close_percent = 300;
    wait_cycles(2000);
    take_percent = 100;
    drain_all(20000);

    // release storm with quick reuse
    take_percent = 50;
    insert_percent = 60;
    close_percent = 400;
    cfg.timeout = 6'd5;
    wait_cycles(20000);
    close_percent = 0;
    drain_all(20000);

    checks++;
    if (insert_at_merge == 0 || clear_in_insert_row == 0 || clear_in_expiring_row == 0 || clear_in_macro == 0) begin
      fail($sformatf("coverage: insert at merge %0d, clear in insertion row %0d, in expiring row %0d, in macro %0d",
        insert_at_merge, clear_in_insert_row, clear_in_expiring_row, clear_in_macro));
    end
    checks++;
    if (largest_row != CONTEXTS) begin
      fail($sformatf("largest row issued had %0d contexts", largest_row));
    end
    $display("fru_timer_tb: %0d cycles, largest row %0d", cycle, largest_row);
    $display("fru_timer_tb: %0d inserts, %0d expiries, %0d releases; inserts at merge %0d; clears in insertion row %0d, expiring row %0d, macro %0d",
      inserts, expiries, releases, insert_at_merge, clear_in_insert_row, clear_in_expiring_row, clear_in_macro);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "fru_timer_tb failed");
    end
    $finish;
  end

  task automatic wait_until_all_allocated();
    int waited = 0;
    while ((allocated != '1) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (allocated != '1) begin
      fail("could not allocate every context");
    end
  endtask

endmodule
