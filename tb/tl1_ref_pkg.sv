// Svishtov-TL1 reference model
package tl1_ref_pkg;

  // Failure count shared by the bench and its tasks
  int unsigned failures = 0;
  longint unsigned now_cycle = 0;
  string test_name = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, now_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Address fields
  function automatic logic [33:0] line_of(logic [35:0] addr);
    return addr[35:2];
  endfunction

  function automatic logic [5:0] set_of(logic [35:0] addr);
    return addr[7:2];
  endfunction

  function automatic logic [27:0] tag_of(logic [35:0] addr);
    return addr[35:8];
  endfunction

  function automatic logic [35:0] chunk_address(logic [27:0] tag, logic [5:0] set, logic [1:0] chunk);
    return {tag, set, chunk};
  endfunction

  // Memory behind L2
  // The upper half keeps the line address, half the version and the chunk readable, so that a
  // wrong or stale chunk is plain in a failure message. The lower half mixes all three. An odd
  // version is the complement of the even version below it, so a line read in both versions
  // drives every data bit both ways.
  function automatic logic [31:0] mix32(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 16);
    y = y * 32'h7feb352d;
    y = y ^ (y >> 15);
    y = y * 32'h846ca68b;
    y = y ^ (y >> 16);
    return y;
  endfunction

  function automatic logic [127:0] chunk_data(logic [33:0] line, int unsigned version, logic [1:0] chunk);
    logic [31:0] seed;
    logic [63:0] hash;
    int unsigned pair;
    pair = version >> 1;
    seed = line[31:0] ^ {line[33:32], 30'b0} ^ (pair << 20) ^ {30'b0, chunk};
    hash = {mix32(seed ^ 32'h9e3779b9), mix32(seed + {30'b0, chunk} * 32'h85ebca6b + 32'h1)};
    if (version[0])
      return ~{6'b0, line, pair[15:0], 6'b0, chunk, hash};
    return {6'b0, line, pair[15:0], 6'b0, chunk, hash};
  endfunction

  function automatic logic [255:0] beat_data(logic [33:0] line, int unsigned version, bit beat);
    return {chunk_data(line, version, {beat, 1'b1}), chunk_data(line, version, {beat, 1'b0})};
  endfunction

  // One bank at transaction level
  typedef enum int {LOOKUP_HIT, LOOKUP_PENDING_HIT, LOOKUP_MISS, LOOKUP_HELD} lookup_kind_t;

  typedef struct {
    lookup_kind_t kind;
    int way;
    int slot;
  } lookup_result_t;

  typedef enum int {SLOT_FREE, SLOT_TO_SEND, SLOT_SENT} slot_state_t;

  class tl1_bank_model;
    logic [27:0] tag[64][4];
    bit valid[64][4];
    bit pending[64][4];
    bit [2:0] plru[64];
    slot_state_t slot_state[16];
    int slot_set[16];
    int slot_way[16];

    function new();
      clear();
    endfunction

    // Reset, core reset or flush clear
    function void clear();
      for (int s = 0; s < 64; s++) begin
        plru[s] = 3'b000;
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 0;
          pending[s][w] = 0;
          tag[s][w] = 'x;
        end
      end
      for (int n = 0; n < 16; n++) begin
        slot_state[n] = SLOT_FREE;
        slot_set[n] = 0;
        slot_way[n] = 0;
      end
    endfunction

    // Touch way w of set s
    function void touch(int s, int w);
      plru[s][0] = (w < 2) ? 1'b1 : 1'b0;
      if (w < 2)
        plru[s][1] = (w == 0) ? 1'b1 : 1'b0;
      else
        plru[s][2] = (w == 2) ? 1'b1 : 1'b0;
    endfunction

    // Pick the victim among the ways that are not pending, -1 when all are
    function int victim(int s);
      bit side;
      int first;
      int named;
      if (pending[s][0] && pending[s][1] && pending[s][2] && pending[s][3])
        return -1;
      side = plru[s][0];
      first = side ? 2 : 0;
      if (pending[s][first] && pending[s][first + 1]) begin
        side = !side;
        first = side ? 2 : 0;
      end
      named = first + (side ? plru[s][2] : plru[s][1]);
      if (pending[s][named])
        named = (named == first) ? first + 1 : first;
      return named;
    endfunction

    function int free_slot();
      for (int n = 0; n < 16; n++)
        if (slot_state[n] == SLOT_FREE)
          return n;
      return -1;
    endfunction

    function int slot_of(int s, int w);
      for (int n = 0; n < 16; n++)
        if (slot_state[n] != SLOT_FREE && slot_set[n] == s && slot_way[n] == w)
          return n;
      return -1;
    endfunction

    // Look up one request and commit its effect, as stage S2 does
    function lookup_result_t lookup(logic [35:0] addr);
      lookup_result_t result;
      int s;
      int w;
      s = set_of(addr);
      result.way = -1;
      result.slot = -1;
      if (free_slot() < 0 || victim(s) < 0) begin
        result.kind = LOOKUP_HELD;
        return result;
      end
      for (w = 0; w < 4; w++) begin
        if ((valid[s][w] || pending[s][w]) && tag[s][w] === tag_of(addr)) begin
          result.way = w;
          result.kind = valid[s][w] ? LOOKUP_HIT : LOOKUP_PENDING_HIT;
          if (pending[s][w])
            result.slot = slot_of(s, w);
          touch(s, w);
          return result;
        end
      end
      w = victim(s);
      result.kind = LOOKUP_MISS;
      result.way = w;
      result.slot = free_slot();
      valid[s][w] = 0;
      pending[s][w] = 1;
      tag[s][w] = tag_of(addr);
      slot_state[result.slot] = SLOT_TO_SEND;
      slot_set[result.slot] = s;
      slot_way[result.slot] = w;
      touch(s, w);
      return result;
    endfunction

    // Tracker takes the offer of a slot
    function void send(int n);
      slot_state[n] = SLOT_SENT;
    endfunction

    // Fill of slot n lands
    function void fill(int n, bit error);
      int s;
      int w;
      s = slot_set[n];
      w = slot_way[n];
      pending[s][w] = 0;
      valid[s][w] = !error;
      slot_state[n] = SLOT_FREE;
    endfunction

    function bit holds(logic [35:0] addr);
      int s;
      s = set_of(addr);
      for (int w = 0; w < 4; w++)
        if (valid[s][w] && tag[s][w] === tag_of(addr))
          return 1;
      return 0;
    endfunction
  endclass

endpackage
