// Scan shift bench

`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 65536;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        xlt_req_valid = 1'b0;
  logic        xlt_req_ready;
  logic [47:0] xlt_req_va = '0;
  logic [15:0] xlt_req_vmid = '0;
  logic [15:0] xlt_req_asid = '0;
  logic [7:0]  xlt_req_tag = '0;
  logic        xlt_rsp_valid;
  logic        xlt_rsp_ready = 1'b1;
  logic [7:0]  xlt_rsp_tag;
  logic [47:12] xlt_rsp_pa;
  logic [2:0]  xlt_rsp_perm;
  logic [1:0]  xlt_rsp_fault;
  logic        walk_req_valid;
  logic        walk_req_ready = 1'b1;
  logic [47:3] walk_req_addr;
  logic [3:0]  walk_req_id;
  logic        walk_rsp_valid = 1'b0;
  logic        walk_rsp_ready;
  logic [63:0] walk_rsp_data = '0;
  logic [3:0]  walk_rsp_id = '0;
  logic        walk_rsp_err = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data = '0;
  logic        cmd_last = 1'b0;
  logic        cpl_valid;
  logic        cpl_ready = 1'b1;
  logic [31:0] cpl_data;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  iotlb dut (.*);

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int cycles;
  int trace;
  string stimulus_file;
  string trace_file;

  // Shift both clocks together at 10 ns
  always #5 clk_core = ~clk_core;
  always #5 clk_fab = ~clk_fab;

  // Record scan_out after each rising edge, then present the next scan_in bit
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("trace=%s", trace_file)) begin
      $display("bench: needs +stimulus=FILE +cycles=N +trace=FILE");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("bench: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk_core);
      #2;
      $fdisplay(trace, "%b", scan_out);
      if (cycle < cycles) begin
        scan_in = stimulus[cycle];
      end
    end
    $fclose(trace);
    $display("bench: %0d shift cycles done at %0t", cycles, $time);
    $finish;
  end

endmodule

// Integrated clock gates, which read_liberty leaves out
// Every size and Vt gets the same model, since the tree stage clones gates at other sizes and Vt.
`define ICG_MODEL(NAME) \
module NAME ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable; \
  always_latch begin \
    if (!CLK) begin \
      enable = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`ICG_MODEL(ICGx4_ASAP7_75t_R)
`ICG_MODEL(ICGx5_ASAP7_75t_R)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx5_ASAP7_75t_L)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx3_ASAP7_75t_SL)
`ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx4_ASAP7_75t_SL)
`ICG_MODEL(ICGx5_ASAP7_75t_SL)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

// Well tap, which has no pins
module TAPCELL_ASAP7_75t_L;
endmodule
