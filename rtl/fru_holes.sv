// At D4 the hole-list engine takes the context's list (from the macro, from its own D6 result when
// the op ahead wrote the same context, or the open hole of a new context) and registers every
// compare of a hole with the fragment. The list is sorted and compacted, so its holes fall into
// three runs (below the fragment, overlapping it and above it). At D5 the new list is built from
// those runs by one-hot selects, the holes above moving by a one-hot shift, so no entry waits on
// another.
module fru_holes import fru_pkg::hole_t, fru_pkg::UNIT_BITS, fru_pkg::UNIT_OPEN; #(
  parameter int HOLES = fru_pkg::HOLES
) (
  input  logic clk,
  input  logic test_en,

  input  logic load,
  input  logic forward,
  input  logic fresh,
  /* verilator lint_off UNUSEDSIGNAL */
  input  hole_t [HOLES-1:0] read_list,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [UNIT_BITS-1:0] fragment_first,
  input  logic [UNIT_BITS-1:0] fragment_last,
  input  logic final_fragment,
  input  logic [16:0] end_byte,
  input  logic total_valid,
  input  logic [15:0] total,

  input  logic compute,

  output hole_t [HOLES-1:0] list,
  output hole_t [HOLES-1:0] prior_list,
  output logic conflict,
  output logic duplicate,
  output logic overflow,
  output logic complete,
  output logic first_unit_open,
  output logic last_unit_open,
  output logic [UNIT_BITS:0] covered
);

  typedef logic [UNIT_BITS-1:0] unit_t;

  // Starting list
  unit_t start_first [HOLES];
  unit_t start_last [HOLES];

  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      if (fresh) begin
        start_first[i] = (i == 0) ? '0 : UNIT_OPEN;
        start_last[i] = (i == 0) ? UNIT_OPEN : '0;
      end else if (forward) begin
        start_first[i] = list[i].first[UNIT_BITS-1:0];
        start_last[i] = list[i].last[UNIT_BITS-1:0];
      end else begin
        start_first[i] = read_list[i].first[UNIT_BITS-1:0];
        start_last[i] = read_list[i].last[UNIT_BITS-1:0];
      end
    end
  end

  // D4 compares
  logic [HOLES-1:0] filled_next;
  logic [HOLES-1:0] below_next;
  logic [HOLES-1:0] above_next;
  logic [HOLES-1:0] higher_next;
  logic [HOLES-1:0] front_next;
  logic [HOLES-1:0] back_next;
  logic [HOLES-1:0] holds_last_next;
  logic [HOLES-1:0] past_open_next;
  logic [UNIT_BITS:0] fragment_next;
  logic conflict_next;

  assign fragment_next = {1'b0, fragment_last} + 1'b1;

  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      filled_next[i] = start_first[i] <= start_last[i];
      below_next[i] = filled_next[i] && (start_last[i] < fragment_first);
      higher_next[i] = filled_next[i] && (start_first[i] > fragment_last);
      above_next[i] = !filled_next[i] || (start_first[i] > fragment_last);
      front_next[i] = start_first[i] < fragment_first;
      back_next[i] = start_last[i] > fragment_last;
      holds_last_next[i] = filled_next[i] && (start_first[i] <= fragment_last)
                        && (start_last[i] >= fragment_last);
      past_open_next[i] = filled_next[i] && (start_last[i] == UNIT_OPEN)
                       && ({1'b0, start_first[i]} > fragment_next);
    end
  end

  // Total length rules
  // With the total unknown, a final fragment must not end below the open hole, since data
  // beyond its end has already been taken.
  always_comb begin
    if (total_valid) begin
      conflict_next = (end_byte > {1'b0, total}) || (final_fragment && (end_byte != {1'b0, total}));
    end else begin
      conflict_next = final_fragment && (|past_open_next);
    end
  end

  // D5 register
  logic d5_gclk;

  fru_clock_gate u_d5_gate (
    .clk(clk),
    .enable(load),
    .test_en(test_en),
    .gclk(d5_gclk)
  );

  unit_t hole_first [HOLES];
  unit_t hole_last [HOLES];
  logic [HOLES-1:0] filled;
  logic [HOLES-1:0] below;
  logic [HOLES-1:0] above;
  logic [HOLES-1:0] higher;
  logic [HOLES-1:0] front;
  logic [HOLES-1:0] back;
  unit_t frag_first;
  unit_t frag_last;
  unit_t frag_first_less;
  unit_t frag_last_more;
  logic frag_final;
  logic d5_conflict;
  logic d5_first_open;
  logic d5_last_open;

  always_ff @(posedge d5_gclk) begin
    for (int i = 0; i < HOLES; i++) begin
      hole_first[i] <= start_first[i];
      hole_last[i] <= start_last[i];
    end
    filled <= filled_next;
    below <= below_next;
    above <= above_next;
    higher <= higher_next;
    front <= front_next;
    back <= back_next;
    frag_first <= fragment_first;
    frag_last <= fragment_last;
    frag_first_less <= fragment_first - 1'b1;
    frag_last_more <= fragment_next[UNIT_BITS-1:0];
    frag_final <= final_fragment;
    d5_conflict <= conflict_next;
    d5_first_open <= filled_next[0] && (start_first[0] == '0);
    d5_last_open <= |holds_last_next;
  end

  // Runs and remainders
  // Index 0 of the extended vectors stands for entry -1 and index HOLES + 1 for entry HOLES.
  logic [HOLES+1:0] below_ext;
  logic [HOLES+1:0] above_ext;
  logic [HOLES-1:0] overlap;
  logic [HOLES:0] run_start;
  logic [HOLES:0] run_end;
  logic [HOLES-1:0] left_cut;
  logic [HOLES-1:0] right_cut;
  logic has_left;
  logic has_right;
  unit_t right_last;

  assign below_ext = {1'b0, below, 1'b1};
  assign above_ext = {1'b1, above, 1'b0};
  assign overlap = ~below & ~above;

  always_comb begin
    for (int i = 0; i <= HOLES; i++) begin
      run_start[i] = below_ext[i] && !below_ext[i+1];
      run_end[i] = !above_ext[i] && above_ext[i+1];
    end
    for (int i = 0; i < HOLES; i++) begin
      left_cut[i] = run_start[i] && overlap[i] && front[i];
      right_cut[i] = overlap[i] && above_ext[i+2] && back[i] && !frag_final;
    end
  end

  assign has_left = |left_cut;
  assign has_right = |right_cut;

  always_comb begin
    right_last = '0;
    for (int i = 0; i < HOLES; i++) begin
      right_last = right_last | (hole_last[i] & {UNIT_BITS{right_cut[i]}});
    end
  end

  // Shift of the holes above
  // The holes above the fragment start at run_end and land at tail_start, which is run_start
  // plus the remainders. The distance d runs from -1 (a split) to HOLES, and shift[d + 1] is one-hot.
  logic [HOLES+1:0] start_same;
  logic [HOLES+1:0] start_one;
  logic [HOLES+1:0] start_two;
  logic [HOLES+1:0] tail_start;
  logic [HOLES+1:0] shift;
  logic [HOLES-1:0] right_slot;

  assign start_same = {1'b0, run_start};
  assign start_one = {run_start, 1'b0};
  assign start_two = {run_start[HOLES-1:0], 2'b00};

  assign tail_start = (start_same & {(HOLES+2){!has_left && !has_right}})
                    | (start_one & {(HOLES+2){has_left ^ has_right}})
                    | (start_two & {(HOLES+2){has_left && has_right}});

  assign right_slot = has_left ? start_one[HOLES-1:0] & {HOLES{has_right}}
                               : start_same[HOLES-1:0] & {HOLES{has_right}};

  always_comb begin
    for (int d = -1; d <= HOLES; d++) begin
      shift[d+1] = 1'b0;
      for (int k = 0; k <= HOLES + 1; k++) begin
        if (k + d >= 0 && k + d <= HOLES) begin
          shift[d+1] = shift[d+1] || (tail_start[k] && run_end[k+d]);
        end
      end
    end
  end

  // New list
  unit_t new_first [HOLES];
  unit_t new_last [HOLES];

  always_comb begin
    for (int k = 0; k < HOLES; k++) begin
      logic moved;
      logic taken;
      unit_t moved_first;
      unit_t moved_last;

      moved = 1'b0;
      moved_first = '0;
      moved_last = '0;
      for (int d = -1; d <= HOLES; d++) begin
        if (k + d >= 0 && k + d < HOLES) begin
          if (shift[d+1] && higher[k+d]) begin
            moved = 1'b1;
          end
          moved_first = moved_first | (hole_first[k+d] & {UNIT_BITS{shift[d+1] && higher[k+d]}});
          moved_last = moved_last | (hole_last[k+d] & {UNIT_BITS{shift[d+1] && higher[k+d]}});
        end
      end
      moved = moved && !frag_final;

      taken = below[k] || left_cut[k] || right_slot[k] || moved;
      new_first[k] = (hole_first[k] & {UNIT_BITS{below[k] || left_cut[k]}})
                   | (frag_last_more & {UNIT_BITS{right_slot[k]}})
                   | (moved_first & {UNIT_BITS{moved}})
                   | (UNIT_OPEN & {UNIT_BITS{!taken}});
      new_last[k] = (hole_last[k] & {UNIT_BITS{below[k]}})
                  | (frag_first_less & {UNIT_BITS{left_cut[k]}})
                  | (right_last & {UNIT_BITS{right_slot[k]}})
                  | (moved_last & {UNIT_BITS{moved}});
    end
  end

  // Outcome
  logic duplicate_next;
  logic overflow_next;
  logic complete_next;

  assign duplicate_next = !(|overlap);
  assign overflow_next = (|(left_cut & right_cut)) && filled[HOLES-1];
  assign complete_next = !below[0] && !has_left && !has_right && (frag_final || !(|higher));

  // Units newly covered
  // The sum is taken here rather than at D6, where the record update adds it to the byte count.
  logic [UNIT_BITS:0] covered_next;

  always_comb begin
    covered_next = '0;
    for (int i = 0; i < HOLES; i++) begin
      unit_t low;
      unit_t high;

      low = front[i] ? frag_first : hole_first[i];
      high = back[i] ? frag_last : hole_last[i];
      if (overlap[i]) begin
        covered_next = covered_next + ({1'b0, high} - {1'b0, low} + 1'b1);
      end
    end
  end

  // D6 register
  logic d6_gclk;

  fru_clock_gate u_d6_gate (
    .clk(clk),
    .enable(compute),
    .test_en(test_en),
    .gclk(d6_gclk)
  );

  unit_t result_first [HOLES];
  unit_t result_last [HOLES];

  always_ff @(posedge d6_gclk) begin
    for (int i = 0; i < HOLES; i++) begin
      result_first[i] <= new_first[i];
      result_last[i] <= new_last[i];
    end
    conflict <= d5_conflict;
    duplicate <= duplicate_next;
    overflow <= overflow_next;
    complete <= complete_next;
    first_unit_open <= d5_first_open;
    last_unit_open <= d5_last_open;
    covered <= covered_next;
  end

  // D6 outputs
  always_comb begin
    for (int i = 0; i < HOLES; i++) begin
      list[i].first = 16'(result_first[i]);
      list[i].last = 16'(result_last[i]);
      prior_list[i].first = 16'(hole_first[i]);
      prior_list[i].last = 16'(hole_last[i]);
    end
  end

endmodule
