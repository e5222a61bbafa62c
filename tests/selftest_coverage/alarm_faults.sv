// Alarm path faults under the self-test
module selftest_alarm_faults;

  string fault;
  string start;

  // Hold one stuck-at fault of the alarm path
  // A valid term or a payload term stuck at 0 leaves the other term of that group and pair's compare, so the
  // difference is forced to the remaining term rather than to a constant.
  task automatic apply_fault();
    case (fault)
      "none": ;
      "request_valid_pair0": force tl1_top_tb.dut.u_lockstep_compare.request_differs[0] =
          tl1_top_tb.dut.u_lockstep_compare.req_valid[0]
          & ({tl1_top_tb.dut.u_lockstep_compare.req_addr[0], tl1_top_tb.dut.u_lockstep_compare.req_id[0]}
             != {tl1_top_tb.dut.u_lockstep_compare.req_addr[2], tl1_top_tb.dut.u_lockstep_compare.req_id[2]});
      "return_valid_pair1": force tl1_top_tb.dut.u_lockstep_compare.return_differs[1] =
          tl1_top_tb.dut.u_lockstep_compare.ret_valid[1]
          & ({tl1_top_tb.dut.u_lockstep_compare.ret_id[1], tl1_top_tb.dut.u_lockstep_compare.ret_data[1],
              tl1_top_tb.dut.u_lockstep_compare.ret_err[1]}
             != {tl1_top_tb.dut.u_lockstep_compare.ret_id[3], tl1_top_tb.dut.u_lockstep_compare.ret_data[3],
                 tl1_top_tb.dut.u_lockstep_compare.ret_err[3]});
      "request_group": force tl1_top_tb.dut.u_lockstep_compare.request_differs = 2'b00;
      "lookup_group": force tl1_top_tb.dut.u_lockstep_compare.lookup_differs = 2'b00;
      "miss_group": force tl1_top_tb.dut.u_lockstep_compare.miss_differs = 2'b00;
      "return_group": force tl1_top_tb.dut.u_lockstep_compare.return_differs = 2'b00;
      "control_register": force tl1_top_tb.dut.u_lockstep_compare.control_mismatch_q = 1'b0;
      "return_gate": force tl1_top_tb.dut.u_lockstep_compare.return_mismatch = 1'b0;
      "sticky_bit": force tl1_top_tb.dut.u_lockstep_compare.fault_lockstep = 1'b0;
      "sticky_bit_high": force tl1_top_tb.dut.u_lockstep_compare.fault_lockstep = 1'b1;
      "lockstep_input": force tl1_top_tb.dut.u_lockstep_compare.lockstep = 1'b0;
      "inject_command": force tl1_top_tb.dut.u_lockstep_compare.inject_command = '0;
      "marker": force tl1_top_tb.dut.u_lockstep_compare.marker = '0;
      "injected": force tl1_top_tb.dut.u_lockstep_compare.injected = 1'b0;
      "request_payload_pair0": force tl1_top_tb.dut.u_lockstep_compare.request_differs[0] =
          tl1_top_tb.dut.u_lockstep_compare.req_valid[0] != tl1_top_tb.dut.u_lockstep_compare.mirror_req_valid[2];
      "return_payload_pair0": force tl1_top_tb.dut.u_lockstep_compare.return_differs[0] =
          tl1_top_tb.dut.u_lockstep_compare.ret_valid[0] != tl1_top_tb.dut.u_lockstep_compare.mirror_ret_valid[2];
      default: begin
        $display("COVERAGE FAIL unknown fault %s", fault);
        $finish;
      end
    endcase
  endtask

  // Start the fault at reset or when the self-test begins
  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (!$value$plusargs("fault_start=%s", start))
      start = "selftest";
    if (start == "selftest")
      wait (tl1_top_tb.selftest_watch === 1'b1);
    else if (start != "reset") begin
      $display("COVERAGE FAIL unknown fault start %s", start);
      $finish;
    end
    apply_fault();
    $display("COVERAGE fault %s from %s at %0t", fault, start, $realtime);
  end

endmodule
