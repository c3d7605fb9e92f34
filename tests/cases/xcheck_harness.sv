// ----------------------------------------------------------------------
// xcheck_harness.sv  Testbench wrapper that flags unknown control outputs
// ----------------------------------------------------------------------
`timescale 1ns/1ps
module xcheck_harness;

  courser_tb bench ();

  int core_reset_edges;
  int fabric_reset_edges;
  bit core_armed;
  bit fabric_armed;
  int core_samples;
  int fabric_samples;
  int unknowns;

  function automatic void report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 10) begin
      $error("XCHECK %s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Arming: the second edge of each clock inside its first reset
  always @(posedge bench.clk) begin
    if (!core_armed && bench.rst_n === 1'b0) begin
      core_reset_edges++;
      core_armed = core_reset_edges >= 2;
    end
  end

  always @(posedge bench.hclk) begin
    if (!fabric_armed && bench.hresetn === 1'b0) begin
      fabric_reset_edges++;
      fabric_armed = fabric_reset_edges >= 2;
    end
  end

  // Core outputs, once a cycle and on every change
  always @(negedge bench.clk) begin
    if (core_armed) begin
      core_samples++;
    end
  end

  always @(negedge bench.clk or bench.req_ready or bench.ack_ready or bench.hdr_valid
           or bench.cpl_valid) begin
    if (core_armed) begin
      if ($isunknown(bench.req_ready)) report_unknown("req_ready", bench.req_ready);
      if ($isunknown(bench.ack_ready)) report_unknown("ack_ready", bench.ack_ready);
      if ($isunknown(bench.hdr_valid)) report_unknown("hdr_valid", bench.hdr_valid);
      if ($isunknown(bench.cpl_valid)) report_unknown("cpl_valid", bench.cpl_valid);
    end
  end

  // Fabric outputs
  always @(negedge bench.hclk) begin
    if (fabric_armed) begin
      fabric_samples++;
    end
  end

  always @(negedge bench.hclk or bench.ahb_hreadyout or bench.ahb_hresp) begin
    if (fabric_armed) begin
      if ($isunknown(bench.ahb_hreadyout)) report_unknown("ahb_hreadyout", bench.ahb_hreadyout);
      if ($isunknown(bench.ahb_hresp)) report_unknown("ahb_hresp", bench.ahb_hresp);
    end
  end

  final begin
    if (!core_armed || !fabric_armed) begin
      $display("XCHECK FAIL no reset seen on %s", core_armed ? "hclk" : "clk");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown values", unknowns);
    end else begin
      $display("XCHECK PASS %0d clk and %0d hclk cycles", core_samples, fabric_samples);
    end
  end

endmodule
