// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module catmint_fru_scan_tb;

  localparam int CHAINS = 17;
  localparam int WALK = 16;
  localparam int MARGIN = 64;
  localparam realtime CORE_HALF = 5.0;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RING_OFFSET = 3.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // The resets stay inactive from time 0, so shifting must work from whatever the flops hold.
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic in_desc_valid = 1'b0;
  logic in_desc_ready;
  logic [2:0] in_desc_port = '0;
  logic in_desc_ipv6 = 1'b0;
  logic [127:0] in_desc_src = '0;
  logic [127:0] in_desc_dst = '0;
  logic [31:0] in_desc_ident = '0;
  logic [7:0] in_desc_proto = '0;
  logic [12:0] in_desc_offset = '0;
  logic in_desc_more = 1'b0;
  logic [15:0] in_desc_length = '0;
  logic [31:0] in_desc_time = '0;
  logic in_pay_valid = 1'b0;
  logic in_pay_ready;
  logic [255:0] in_pay_data = '0;
  logic in_pay_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic out_first;
  logic out_last;
  logic [4:0] out_empty;
  logic out_drop;
  logic [2:0] out_meta_reason;
  logic [2:0] out_meta_port;
  logic out_meta_ipv6;
  logic [127:0] out_meta_src;
  logic [127:0] out_meta_dst;
  logic [31:0] out_meta_ident;
  logic [7:0] out_meta_proto;
  logic [15:0] out_meta_length;
  logic [31:0] out_meta_time;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  catmint_fru dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Chain table
  int expected_length [CHAINS];
  int domain [CHAINS];
  int cycles [2];
  int longest [2] = '{0, 0};
  int unsigned seed = 1;
  string domain_name [2] = '{"core_clk", "ring_clk"};

  task automatic read_chain_table();
    string path;
    int file;
    int chain;
    int clock;
    int length;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, clock, length) == 3) begin
      if (chain < 0 || chain >= CHAINS || clock < 0 || clock > 1 || length < 1) begin
        $fatal(1, "bad line in %s: chain %0d clock %0d length %0d", path, chain, clock, length);
      end
      expected_length[chain] = length;
      domain[chain] = clock;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the block has %0d scan ports", path, seen, CHAINS);
    end
  endtask

  // Patterns
  // Each chain gets a walking one, a walking zero and then pseudo-random bits to the end, so the
  // chain is filled with random data and flushed out again.
  bit pattern [CHAINS][];
  logic observed [CHAINS][];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e37_79b9 ^ (seed * 32'd2654435761) ^ (chain * 32'd40503 + 1);
      int length = cycles[domain[chain]];
      pattern[chain] = new[length];
      observed[chain] = new[length];
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        state = xorshift(state);
        if (bit_index < WALK) begin
          pattern[chain][bit_index] = (bit_index == 0);
        end else if (bit_index < 2 * WALK) begin
          pattern[chain][bit_index] = (bit_index != WALK);
        end else begin
          pattern[chain][bit_index] = state[16];
        end
      end
    end
  endtask

  // Shift
  // scan_in changes and scan_out is sampled on the falling edge, half a period away from the
  // capturing edge, so the sample of cycle j sees the data that went in L cycles earlier.
  task automatic shift(int clock);
    for (int cycle = 0; cycle < cycles[clock]; cycle++) begin
      if (clock == 0) begin
        @(negedge core_clk);
      end else begin
        @(negedge ring_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end
  endtask

  // Checking
  function automatic bit fits(int chain, int source, int delay, bit inverted);
    for (int cycle = delay; cycle < observed[chain].size(); cycle++) begin
      if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A delay counts only where at least the walking bits and one chain length of random data
  // come out behind it.
  function automatic int longest_delay(int chain);
    return observed[chain].size() - 2 * WALK - expected_length[chain];
  endfunction

  function automatic string describe_output(int chain);
    int unknown = 0;
    int ones = 0;
    int zeros = 0;
    for (int cycle = expected_length[chain]; cycle < observed[chain].size(); cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end else if (observed[chain][cycle]) begin
        ones++;
      end else begin
        zeros++;
      end
    end
    if (unknown > 0) begin
      return $sformatf("scan_out is unknown in %0d cycles after the chain should be flushed", unknown);
    end
    if (ones == 0 || zeros == 0) begin
      return $sformatf("scan_out is stuck at %0d", ones > 0);
    end
    for (int source = 0; source < CHAINS; source++) begin
      if (source == chain || domain[source] != domain[chain]) begin
        continue;
      end
      for (int delay = 1; delay <= longest_delay(chain); delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (fits(chain, source, delay, inverted)) begin
            return $sformatf("scan_out carries the data of scan_in[%0d] after %0d cycles", source, delay);
          end
        end
      end
    end
    return "scan_out does not follow scan_in at any length";
  endfunction

  int failures = 0;

  task automatic check_chain(int chain);
    int measured = -1;
    bit inverted = 1'b0;
    int fitting = 0;
    int first_known = -1;
    bit expected_inversion = expected_length[chain][0];
    string verdict;

    for (int cycle = 0; cycle < observed[chain].size() && first_known < 0; cycle++) begin
      if (!$isunknown(observed[chain][cycle])) begin
        first_known = cycle;
      end
    end

    for (int delay = 1; delay <= longest_delay(chain); delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (fits(chain, chain, delay, polarity)) begin
          measured = delay;
          inverted = polarity;
          fitting++;
        end
      end
    end

    if (fitting == 0) begin
      verdict = describe_output(chain);
    end else if (fitting > 1) begin
      verdict = $sformatf("%0d lengths fit the data", fitting);
    end else if (measured < expected_length[chain]) begin
      verdict = $sformatf("short by %0d", expected_length[chain] - measured);
    end else if (measured > expected_length[chain]) begin
      verdict = $sformatf("long by %0d", measured - expected_length[chain]);
    end else if (inverted != expected_inversion) begin
      verdict = "right length but wrong polarity";
    end else begin
      verdict = "ok";
    end

    $display("chain %2d  %s  flops %4d  measured %4s  inverted %0s  first known output at cycle %0d  %s",
             chain, domain_name[domain[chain]], expected_length[chain],
             fitting == 1 ? $sformatf("%0d", measured) : "-", fitting == 1 ? $sformatf("%0d", inverted) : "-",
             first_known, verdict);
    if (verdict != "ok") begin
      failures++;
      $error("scan chain %0d: %s", chain, verdict);
    end
  endtask

  initial begin
    read_chain_table();
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest[domain[chain]]) begin
        longest[domain[chain]] = expected_length[chain];
      end
    end
    for (int clock = 0; clock < 2; clock++) begin
      cycles[clock] = longest[clock] > 0 ? 2 * WALK + 2 * longest[clock] + MARGIN : 0;
    end
    make_patterns();
    $display("shifting %0d cycles on core_clk and %0d on ring_clk, seed %0d", cycles[0], cycles[1], seed);

    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  end

endmodule
