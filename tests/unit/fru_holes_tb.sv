// Unit testbench of fru_holes against a plain loop model, over random lists and fragments.
module fru_holes_tb;
  import fru_pkg::hole_t;

  parameter int HOLES = fru_pkg::HOLES;
  parameter int OPS = 100000;
  parameter int SEED = 1;

  localparam int OPEN = 8191;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic test_en = 1'b0;
  logic load = 1'b0;
  logic forward = 1'b0;
  logic fresh = 1'b0;
  hole_t [HOLES-1:0] read_list = '0;
  logic [12:0] fragment_first = '0;
  logic [12:0] fragment_last = '0;
  logic final_fragment = 1'b0;
  logic [16:0] end_byte = '0;
  logic total_valid = 1'b0;
  logic [15:0] total = '0;
  logic compute = 1'b0;

  hole_t [HOLES-1:0] list;
  hole_t [HOLES-1:0] prior_list;
  logic conflict;
  logic duplicate;
  logic overflow;
  logic complete;
  logic first_unit_open;
  logic last_unit_open;
  logic [13:0] covered;

  fru_holes #(.HOLES(HOLES)) dut (.*);

  // Model state
  int start_first [HOLES];
  int start_last [HOLES];
  int start_count;
  int new_first [HOLES+1];
  int new_last [HOLES+1];
  int new_count;
  bit want_conflict;
  bit want_duplicate;
  bit want_complete;
  bit want_first_open;
  bit want_last_open;
  int want_covered;

  int errors = 0;
  int seen_overflow = 0;
  int seen_complete = 0;
  int seen_duplicate = 0;
  int seen_conflict = 0;
  int seen_split = 0;
  int seen_forward = 0;
  int seen_full_removal = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Loop model
  function automatic void model(int a, int b, bit is_final, bit t_valid, int t_bytes, int e_bytes);
    bit hit;

    new_count = 0;
    want_covered = 0;
    hit = 1'b0;
    want_last_open = 1'b0;
    want_first_open = (start_count > 0) && (start_first[0] == 0);

    if (t_valid) begin
      want_conflict = (e_bytes > t_bytes) || (is_final && (e_bytes != t_bytes));
    end else begin
      want_conflict = 1'b0;
      for (int i = 0; i < start_count; i++) begin
        if (is_final && start_last[i] == OPEN && start_first[i] > b + 1) begin
          want_conflict = 1'b1;
        end
      end
    end

    for (int i = 0; i < start_count; i++) begin
      int f;
      int l;

      f = start_first[i];
      l = start_last[i];
      if (f <= b && l >= b) begin
        want_last_open = 1'b1;
      end
      if (l < a || f > b) begin
        if (!(is_final && f > b)) begin
          if (new_count <= HOLES) begin
            new_first[new_count] = f;
            new_last[new_count] = l;
          end
          new_count++;
        end
      end else begin
        hit = 1'b1;
        want_covered += ((l < b) ? l : b) - ((f > a) ? f : a) + 1;
        if (f < a) begin
          if (new_count <= HOLES) begin
            new_first[new_count] = f;
            new_last[new_count] = a - 1;
          end
          new_count++;
        end
        if (l > b && !is_final) begin
          if (new_count <= HOLES) begin
            new_first[new_count] = b + 1;
            new_last[new_count] = l;
          end
          new_count++;
        end
        if (f < a && l > b && !is_final) begin
          seen_split++;
        end
      end
    end
    want_duplicate = !hit;
    want_complete = (new_count == 0);
  endfunction

  // Random list
  task automatic random_list();
    int point;
    int span;
    int count;

    span = (pick(0, 3) == 0) ? 2000 : 60;
    count = pick(0, HOLES);
    point = pick(0, 4);
    start_count = 0;
    for (int i = 0; i < count; i++) begin
      int f;
      int l;

      f = point;
      l = f + pick(0, span / 8);
      if (l > OPEN - 1) begin
        break;
      end
      start_first[start_count] = f;
      start_last[start_count] = l;
      start_count++;
      point = l + pick((pick(0, 9) == 0) ? 1 : 2, span / 6 + 2);
    end
    if (start_count > 0 && pick(0, 2) != 0) begin
      start_last[start_count-1] = OPEN;
    end
  endtask

  task automatic drive_list();
    for (int i = 0; i < HOLES; i++) begin
      if (i < start_count) begin
        read_list[i].first = {3'($urandom), 13'(start_first[i])};
        read_list[i].last = {3'($urandom), 13'(start_last[i])};
      end else begin
        int l;

        l = pick(0, OPEN - 1);
        read_list[i].first = {3'($urandom), 13'(pick(l + 1, OPEN))};
        read_list[i].last = {3'($urandom), 13'(l)};
      end
    end
  endtask

  task automatic check(int op);
    int count;

    count = (new_count > HOLES) ? HOLES : new_count;
    if (overflow !== (new_count > HOLES)) begin
      $display("op %0d: overflow %b, model %0d entries", op, overflow, new_count);
      errors++;
    end
    if (new_count <= HOLES) begin
      for (int k = 0; k < HOLES; k++) begin
        if (k < count) begin
          if (int'(list[k].first) != new_first[k] || int'(list[k].last) != new_last[k]) begin
            $display("op %0d: entry %0d is [%0d, %0d], model [%0d, %0d]", op, k,
                     list[k].first, list[k].last, new_first[k], new_last[k]);
            errors++;
          end
        end else if (!(list[k].first > list[k].last)) begin
          $display("op %0d: entry %0d should be empty, is [%0d, %0d]", op, k, list[k].first, list[k].last);
          errors++;
        end
      end
    end
    for (int k = 0; k < start_count; k++) begin
      if (int'(prior_list[k].first) != start_first[k] || int'(prior_list[k].last) != start_last[k]) begin
        $display("op %0d: prior entry %0d differs", op, k);
        errors++;
      end
    end
    if (conflict !== want_conflict || duplicate !== want_duplicate || complete !== want_complete
        || first_unit_open !== want_first_open || last_unit_open !== want_last_open) begin
      $display("op %0d: flags c%b d%b e%b f%b l%b, model c%b d%b e%b f%b l%b", op,
               conflict, duplicate, complete, first_unit_open, last_unit_open,
               want_conflict, want_duplicate, want_complete, want_first_open, want_last_open);
      errors++;
    end
    if (int'(covered) != want_covered) begin
      $display("op %0d: covered %0d, model %0d", op, covered, want_covered);
      errors++;
    end
  endtask

  initial begin
    bit chained;
    int seed;

    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    chained = 1'b0;
    @(negedge clk);
    for (int op = 0; op < OPS; op++) begin
      int a;
      int b;
      int e_bytes;
      int t_bytes;
      int gap;
      int kind;
      bit is_final;
      bit t_valid;

      // Starting list
      kind = pick(0, 9);
      fresh = 1'b0;
      forward = 1'b0;
      if (kind == 0) begin
        fresh = 1'b1;
        start_count = 1;
        start_first[0] = 0;
        start_last[0] = OPEN;
      end else if (kind <= 4 && chained) begin
        forward = 1'b1;
        start_count = new_count;
        for (int i = 0; i < new_count; i++) begin
          start_first[i] = new_first[i];
          start_last[i] = new_last[i];
        end
        seen_forward++;
      end else begin
        random_list();
      end
      drive_list();

      // Fragment
      if (start_count > 0 && pick(0, 1) == 0) begin
        int i;

        i = pick(0, start_count - 1);
        a = pick((start_first[i] > 3) ? start_first[i] - 3 : 0, start_first[i] + 3);
      end else begin
        a = pick(0, (pick(0, 3) == 0) ? 1900 : 70);
      end
      b = a + ((pick(0, 3) == 0) ? pick(0, 100) : pick(0, 12));
      if (b > 2047) begin
        b = 2047;
      end
      if (a > b) begin
        a = b - pick(0, 12);
      end
      is_final = (pick(0, 3) == 0);
      e_bytes = (b + 1) * 8 - (is_final ? pick(0, 7) : 0);
      t_valid = (pick(0, 2) == 0);
      t_bytes = (pick(0, 1) == 0) ? e_bytes : pick(8, 16384);

      fragment_first = 13'(a);
      fragment_last = 13'(b);
      final_fragment = is_final;
      end_byte = 17'(e_bytes);
      total_valid = t_valid;
      total = 16'(t_bytes);
      model(a, b, is_final, t_valid, t_bytes, e_bytes);
      if (start_count > 0 && new_count + 1 < start_count) begin
        seen_full_removal++;
      end
      load = 1'b1;

      // D5, then D6
      @(negedge clk);
      load = 1'b0;
      fresh = 1'b0;
      forward = 1'b0;
      compute = 1'b1;
      @(negedge clk);
      compute = 1'b0;
      check(op);
      seen_overflow += int'(new_count > HOLES);
      seen_complete += int'(want_complete);
      seen_duplicate += int'(want_duplicate);
      seen_conflict += int'(want_conflict);
      chained = (new_count <= HOLES);
      gap = (pick(0, 3) == 0) ? pick(3, 5) : 2;
      repeat (gap - 2) @(negedge clk);
    end

    $display("seed=%0d HOLES=%0d ops=%0d forwarded=%0d splits=%0d overflows=%0d completes=%0d duplicates=%0d conflicts=%0d multi-removals=%0d errors=%0d",
             seed, HOLES, OPS, seen_forward, seen_split, seen_overflow, seen_complete, seen_duplicate,
             seen_conflict, seen_full_removal, errors);
    if (errors != 0) begin
      $error("fru_holes_tb failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
