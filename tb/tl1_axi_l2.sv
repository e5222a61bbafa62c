// L2 read slave model
module tl1_axi_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  longint unsigned cycle
);
  import tl1_ref_pkg::*;

  // Settings, changed by the bench between its own clock edges
  int unsigned latency_min = 2;
  int unsigned latency_max = 12;
  int unsigned ar_ready_pct = 100;
  int unsigned r_valid_pct = 100;
  bit reorder = 1;
  bit interleave = 1;
  bit manual = 0;
  int unsigned version = 0;
  bit [1:0] error_plan [logic [33:0]];
  int stray_id = -1;
  bit [1:0] stray_resp = 2'b00;
  longint unsigned stray_due = 0;
  bit ar_hold = 0;
  longint unsigned ar_open_cycle = 0;

  // Beats placed a fixed number of cycles after the read address is taken (manual mode)
  typedef struct {
    int unsigned first;
    int unsigned second;
  } beat_delay_t;

  beat_delay_t beat_delay [logic [33:0]];

  // Record of every read
  typedef struct {
    logic [33:0] line;
    int id;
    longint unsigned ar_cycle;
    longint unsigned beat_cycle [2];
    bit [1:0] error;
  } read_record_t;

  read_record_t reads[$];
  int unsigned beats_total = 0;
  longint unsigned stray_cycle = 0;

  // Outstanding reads by ID
  bit busy [16];
  int record_of [16];
  int beats_sent [16];
  longint unsigned due [16][2];

  // Beat on the bus
  bit presenting = 0;
  int current_id = 0;
  int current_beat = 0;
  bit current_stray = 0;
  int burst_owner = -1;

  // AR channel rule state
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [39:0] previous_araddr = '0;
  logic [3:0] previous_arid = '0;

  function automatic int outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += busy[i];
    return count;
  endfunction

  // Schedule a held read's beats at given cycles (manual mode)
  function automatic void schedule(logic [33:0] line, longint unsigned beat0_cycle, longint unsigned beat1_cycle);
    bit found;
    found = 0;
    for (int i = 0; i < 16; i++) begin
      if (busy[i] && reads[record_of[i]].line == line) begin
        due[i][0] = beat0_cycle;
        due[i][1] = beat1_cycle;
        found = 1;
      end
    end
    check(found, $sformatf("L2 model: no outstanding read of line %h to schedule", line));
  endfunction

  // Make a held read answer with an error on the given beats (manual mode)
  function automatic void fail_held(logic [33:0] line, bit [1:0] error);
    bit found;
    found = 0;
    for (int i = 0; i < 16; i++) begin
      if (busy[i] && beats_sent[i] == 0 && !(presenting && !current_stray && current_id == i) &&
          reads[record_of[i]].line == line) begin
        reads[record_of[i]].error = error;
        found = 1;
      end
    end
    check(found, $sformatf("L2 model: no held read of line %h to fail", line));
  endfunction

  // Hand over a beat on an ID of choice in a given cycle, or as soon as the bus is free
  // The beat leaves the read records alone, so it is a beat that no read is waiting for unless the design
  // takes it as one.
  function automatic void place_stray(int id, longint unsigned due_cycle);
    stray_id = id;
    stray_due = due_cycle;
  endfunction

  // Release every held read with the automatic latency
  function automatic void release_all();
    for (int i = 0; i < 16; i++) begin
      if (busy[i]) begin
        due[i][0] = cycle + 1 + latency_min + $urandom_range(latency_max - latency_min);
        due[i][1] = due[i][0] + 1;
      end
    end
  endfunction

  function automatic int find_record(logic [33:0] line);
    for (int i = reads.size() - 1; i >= 0; i--)
      if (reads[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic int count_reads(logic [33:0] line);
    int count;
    count = 0;
    foreach (reads[i])
      if (reads[i].line == line)
        count++;
    return count;
  endfunction

  // Choose the next beat to put on the bus
  function automatic bit choose(output int id, output int beat);
    int candidates [$];
    if (!interleave && burst_owner >= 0) begin
      id = burst_owner;
      beat = beats_sent[id];
      return cycle + 1 >= due[id][beat];
    end
    for (int i = 0; i < 16; i++)
      if (busy[i] && cycle + 1 >= due[i][beats_sent[i]])
        candidates.push_back(i);
    if (candidates.size() == 0)
      return 0;
    if (reorder) begin
      id = candidates[$urandom_range(candidates.size() - 1)];
    end else begin
      id = candidates[0];
      foreach (candidates[k])
        if (reads[record_of[candidates[k]]].ar_cycle < reads[record_of[id]].ar_cycle)
          id = candidates[k];
    end
    beat = beats_sent[id];
    return 1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rid <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      presenting = 0;
      burst_owner = -1;
      current_stray = 0;
      stray_id = -1;
      stray_due = 0;
      for (int i = 0; i < 16; i++) begin
        busy[i] = 0;
        beats_sent[i] = 0;
      end
      previous_arvalid <= 1'b0;
      previous_arready <= 1'b0;
    end else begin
      int id;
      int beat;

      // Check the AR channel rules
      if (previous_arvalid && !previous_arready) begin
        check(arvalid === 1'b1, "AXI: arvalid dropped before arready");
        check(araddr === previous_araddr && arid === previous_arid, "AXI: AR payload changed while waiting");
      end
      previous_arvalid <= arvalid;
      previous_arready <= arready;
      previous_araddr <= araddr;
      previous_arid <= arid;
      check(!$isunknown(arvalid) && !$isunknown(rready), "AXI: arvalid or rready unknown after reset");

      // Take a read address
      if (arvalid && arready) begin
        read_record_t record;
        check(arlen == 8'd1 && arsize == 3'd5 && arburst == 2'b01,
              $sformatf("AXI: arlen %0d arsize %0d arburst %0d", arlen, arsize, arburst));
        check(araddr[5:0] == 6'b0, $sformatf("AXI: araddr %h not line aligned", araddr));
        if (busy[arid])
          fail($sformatf("AXI: ID %0d used again for line %h after %0d of the two beats of its read of line %h",
                         arid, araddr[39:6], beats_sent[arid], reads[record_of[arid]].line));
        record.line = araddr[39:6];
        record.id = arid;
        record.ar_cycle = cycle;
        record.beat_cycle[0] = 0;
        record.beat_cycle[1] = 0;
        record.error = 2'b00;
        if (error_plan.exists(araddr[39:6])) begin
          record.error = error_plan[araddr[39:6]];
          error_plan.delete(araddr[39:6]);
        end
        reads.push_back(record);
        busy[arid] = 1;
        record_of[arid] = reads.size() - 1;
        beats_sent[arid] = 0;
        if (manual && beat_delay.exists(araddr[39:6])) begin
          due[arid][0] = cycle + beat_delay[araddr[39:6]].first;
          due[arid][1] = cycle + beat_delay[araddr[39:6]].second;
          beat_delay.delete(araddr[39:6]);
        end else if (manual) begin
          due[arid][0] = 64'hffff_ffff_ffff;
          due[arid][1] = 64'hffff_ffff_ffff;
        end else begin
          due[arid][0] = cycle + 1 + latency_min + $urandom_range(latency_max - latency_min);
          due[arid][1] = due[arid][0] + 1;
        end
      end

      // Complete a beat
      if (presenting && rvalid && rready) begin
        presenting = 0;
        beats_total++;
        if (current_stray) begin
          current_stray = 0;
          stray_cycle = cycle;
        end else begin
          reads[record_of[current_id]].beat_cycle[current_beat] = cycle;
          beats_sent[current_id]++;
          if (current_beat == 1) begin
            busy[current_id] = 0;
            burst_owner = -1;
          end else begin
            burst_owner = current_id;
            if (due[current_id][1] < cycle + 1)
              due[current_id][1] = cycle + 1;
          end
        end
      end

      // Present the next beat
      if (!presenting) begin
        if (stray_id >= 0 && cycle + 1 >= stray_due) begin
          presenting = 1;
          current_stray = 1;
          rvalid <= 1'b1;
          rid <= stray_id[3:0];
          rdata <= {8{32'hdead_beef}};
          rresp <= stray_resp;
          rlast <= 1'b1;
          stray_id = -1;
          stray_due = 0;
        end else if ($urandom_range(99) < r_valid_pct && choose(id, beat)) begin
          read_record_t record;
          record = reads[record_of[id]];
          presenting = 1;
          current_id = id;
          current_beat = beat;
          rvalid <= 1'b1;
          rid <= id[3:0];
          rresp <= record.error[beat] ? 2'b10 : 2'b00;
          rdata <= record.error[beat] ? ~beat_data(record.line, version, beat[0]) : beat_data(record.line, version, beat[0]);
          rlast <= beat[0];
        end else begin
          rvalid <= 1'b0;
        end
      end

      if (ar_hold)
        arready <= cycle + 1 == ar_open_cycle;
      else
        arready <= ($urandom_range(99) < ar_ready_pct);
    end
  end

endmodule
