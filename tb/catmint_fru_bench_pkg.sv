// Shared types and helpers of the Catmint-FRU testbench.
package catmint_fru_bench_pkg;

  import fru_pkg::*;

  typedef struct {
    int gap;
    logic [2:0] port;
    logic ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0] ident;
    logic [7:0] proto;
    logic [12:0] offset;
    logic more;
    logic [15:0] length;
    logic [31:0] arrival;
  } descriptor_t;

  typedef struct {
    int gap;
    logic last;
    logic [255:0] data;
  } payload_beat_t;

  typedef struct packed {
    logic first;
    logic last;
    logic [4:0] empty;
    logic drop;
    logic [2:0] reason;
    logic [2:0] port;
    logic ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0] ident;
    logic [7:0] proto;
    logic [15:0] length;
    logic [31:0] arrival;
    logic [255:0] data;
  } egress_beat_t;

  typedef struct {
    logic [1:0] kind;
    logic [3:0] hop;
    logic [9:0] address;
    logic [31:0] data;
  } flit_t;

  function automatic logic [47:0] pack_flit(flit_t flit);
    return {flit.kind, flit.hop, flit.address, flit.data};
  endfunction

  function automatic flit_t unpack_flit(logic [47:0] bits);
    flit_t flit;
    flit.kind = bits[47:46];
    flit.hop = bits[45:42];
    flit.address = bits[41:32];
    flit.data = bits[31:0];
    return flit;
  endfunction

  function automatic string flit_text(logic [47:0] bits);
    flit_t flit = unpack_flit(bits);
    string kinds[4] = '{"read", "write", "response", "retry"};
    return $sformatf("%s hop %0d addr %03h data %08h", kinds[flit.kind], flit.hop, flit.address,
                     flit.data);
  endfunction

  // Lookup key
  function automatic logic [299:0] key_vector(logic [2:0] port, logic ipv6, logic [127:0] src,
                                              logic [127:0] dst, logic [31:0] ident,
                                              logic [7:0] proto);
    return {port, ipv6, src, dst, ident, ipv6 ? 8'h00 : proto};
  endfunction

  function automatic logic [5:0] bucket_of(logic [299:0] key);
    logic [5:0] bucket = '0;
    for (int i = 0; i < 50; i++) begin
      bucket ^= key[6*i +: 6];
    end
    return bucket;
  endfunction

  function automatic logic [63:0] rotate_left(logic [63:0] value, int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] signature_of(logic [299:0] key);
    logic [319:0] padded = {20'b0, key};
    logic [63:0] signature = padded[63:0];
    for (int i = 1; i < 5; i++) begin
      signature ^= rotate_left(padded[64*i +: 64], 13 * i);
    end
    return signature;
  endfunction

  // Payload of generated datagrams
  // Every byte depends on the identification and on the byte offset, so a byte placed at
  // the wrong offset or taken from another datagram shows up.
  function automatic logic [7:0] pattern_byte(logic [31:0] ident, int offset);
    logic [31:0] mixed = ident * 32'h9E37_79B1 + offset * 32'h85EB_CA6B;
    return mixed[31:24] ^ mixed[7:0] ^ offset[15:8];
  endfunction

  function automatic logic [255:0] pattern_beat(logic [31:0] ident, int offset, int bytes);
    logic [255:0] beat = '0;
    for (int i = 0; i < 32; i++) begin
      if (i < bytes) begin
        beat[8*i +: 8] = pattern_byte(ident, offset + i);
      end
    end
    return beat;
  endfunction

  function automatic int beats_of(int length);
    return (length + 31) / 32;
  endfunction

  // Expected outcome of a generated datagram
  localparam int EXPECT_DATAGRAM = 0;
  localparam int EXPECT_EXPIRY = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_NOTHING = 3;

  class Datagram;
    logic [2:0] port;
    logic ipv6;
    logic [127:0] src;
    logic [127:0] dst;
    logic [31:0] ident;
    logic [7:0] proto;
    logic [7:0] meta_proto;
    logic [7:0] open_proto;
    int total;
    int bucket;
    int outcome;
    descriptor_t fragments[$];
    int pieces;
    int offered;
    int taken;
    int bytes_taken;
    longint open_cycle = -1;
    logic [31:0] open_time;
    longint last_take_cycle;
    longint expiry_earliest;
    longint expiry_latest;
    int records;
    longint record_cycle;
    bit reopened;
    bit dead;
    string label;
  endclass

endpackage
