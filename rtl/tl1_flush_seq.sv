// Flush and mode switch sequencer
module tl1_flush_seq (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // Commands from the ring
  input  logic       command_set_split,
  input  logic       command_set_lockstep,
  input  logic       command_flush,

  // Block state
  input  logic [3:0] request_valid,
  input  logic       lockstep_fault,
  input  logic       offer_mismatch,
  input  logic [3:0] bank_idle,
  input  logic       tracker_empty,
  input  logic       fill_busy,

  output logic       accept_enable,
  output logic       flush_clear,
  output logic       stop_misses,
  output logic       lockstep,
  output logic       flushing,
  output logic       switch_refused
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] CLEAR = 2'd2;
  localparam logic [1:0] SWITCH = 2'd3;
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  logic [1:0] state;
  logic [1:0] state_next;
  logic [2:0] settle_count;
  logic       request_seen;
  logic       pending_flush;
  logic       pending_switch;
  logic       pending_mode;
  logic       pending_flush_next;
  logic       active_switch;
  logic       active_mode;
  logic       fault_drain;
  logic       fault_drain_settled;
  logic       mode_command;
  logic       start;
  logic       drained;
  logic       refuse;

  assign mode_command = command_set_split | command_set_lockstep;
  assign start = (state == IDLE) & pending_flush;

  // Sample the request valids at the port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= |request_valid;
    end
  end

  // Queue a command for the next flush
  // A command that arrives during a flush runs another flush after this one.
  assign pending_flush_next = (pending_flush & ~start) | mode_command | command_flush;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_flush <= 1'b0;
      pending_switch <= 1'b0;
      pending_mode <= 1'b0;
    end else begin
      pending_flush <= pending_flush_next;
      pending_switch <= (pending_switch & ~start) | mode_command;
      if (mode_command) begin
        pending_mode <= command_set_lockstep;
      end
    end
  end

  // Wait for the banks, the tracker and the fill path
  // A request accepted in the last cycle before the hold shows in the bank idle flag three cycles
  // later, so the flags are read only after five cycles of drain.
  // After a lockstep fault, or a divergence of the miss offers whose fault was cleared, the banks are not waited for,
  // and misses stop a cycle before the tracker is read.
  assign drained = (settle_count == SETTLE_CYCLES)
                 & tracker_empty
                 & ~fill_busy
                 & (fault_drain_settled | (&bank_idle & ~fault_drain & ~lockstep_fault & ~offer_mismatch));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pending_flush) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = SWITCH;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign refuse = (state == SWITCH) & active_switch & active_mode & request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      active_switch <= 1'b0;
      active_mode <= 1'b0;
      fault_drain <= 1'b0;
      fault_drain_settled <= 1'b0;
      accept_enable <= 1'b1;
      flush_clear <= 1'b0;
      lockstep <= 1'b0;
      flushing <= 1'b0;
      switch_refused <= 1'b0;
    end else begin
      state <= state_next;
      flushing <= pending_flush_next | (state_next != IDLE);
      accept_enable <= state_next == IDLE;
      flush_clear <= state_next == CLEAR;

      // Latch the request at the start
      if (start) begin
        active_switch <= pending_switch;
        active_mode <= pending_mode;
      end

      // Count the settle cycles of the drain
      if (state_next == DRAIN && settle_count != SETTLE_CYCLES) begin
        settle_count <= settle_count + 3'd1;
      end else if (state_next != DRAIN) begin
        settle_count <= '0;
      end

      // Note a lockstep fault during the drain
      if (state_next == IDLE) begin
        fault_drain <= 1'b0;
        fault_drain_settled <= 1'b0;
      end else begin
        fault_drain <= fault_drain | lockstep_fault | offer_mismatch;
        fault_drain_settled <= fault_drain;
      end

      // Switch the mode as the hold is released
      if (state == SWITCH && active_switch && !refuse) begin
        lockstep <= active_mode;
      end

      // A refusal wins over the next mode command in the same cycle
      if (refuse) begin
        switch_refused <= 1'b1;
      end else if (mode_command) begin
        switch_refused <= 1'b0;
      end
    end
  end

  assign stop_misses = fault_drain;

endmodule
