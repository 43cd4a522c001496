// ----------------------------------------------------------------------------
// gbr_cfg_host.sv    Register-port host of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gbr_cfg_host (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int ACCESS_TIMEOUT  = 400;
  localparam int FIRST_ACK_EDGES = 9;

  int      errors     = 0;
  bit      armed      = 0;
  int      hold_max   = 0;
  int      hold_least = 0;
  int      accesses   = 0;
  realtime req_time   = 0;
  realtime ack_rise   = 0;
  bit      ack_before = 0;

  initial begin
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  // Address and data ahead of a request
  task automatic prepare(input bit write, input logic [5:0] addr, input logic [31:0] wdata);
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
  endtask

  // One four-phase access; completed is 0 when a port reset cut it short
  task automatic access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed,
                        input bit prepared = 0);
    int wait_cycles;
    int hold;

    rdata     = '0;
    completed = 0;
    if (!prepared) begin
      @(negedge cfg_clk);
      prepare(write, addr, wdata);
    end
    @(negedge cfg_clk);
    if (!cfg_rst_n)
      return;
    cfg_req  = 1'b1;
    req_time = $realtime;
    accesses = accesses + 1;

    // Acknowledge
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      wait_cycles++;
      if (wait_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no cfg_ack for access to 0x%02h at %0t", addr, $realtime));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);
    rdata = cfg_rdata;

    // Read data must hold while the request stays high
    hold = hold_least + (hold_max > 0 ? $urandom_range(hold_max) : 0);
    repeat (hold) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (!cfg_ack || cfg_rdata !== rdata)
        fail($sformatf("cfg_rdata or cfg_ack changed before cfg_req fell, address 0x%02h at %0t",
                       addr, $realtime));
    end
    cfg_req = 1'b0;

    // Release
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n)
        break;
      wait_cycles++;
      if (wait_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("cfg_ack stuck high after access to 0x%02h at %0t", addr, $realtime));
        break;
      end
    end while (cfg_ack);
    completed = 1;
  endtask

  // Handshake and reset rules. The request is taken on the rising edge, where
  // the design samples it, and the acknowledge on the falling edge.
  bit req_at_edge = 0;

  always @(posedge cfg_clk)
    req_at_edge = cfg_req;

  always @(negedge cfg_clk) begin
    if (armed && !cfg_rst_n && cfg_ack)
      fail($sformatf("cfg_ack high during cfg_rst_n at %0t", $realtime));
    if (armed && cfg_rst_n && cfg_ack && !ack_before && !req_at_edge)
      fail($sformatf("cfg_ack rose without a request at %0t", $realtime));
    if (armed && cfg_rst_n && !cfg_ack && ack_before && req_at_edge)
      fail($sformatf("cfg_ack fell before cfg_req at %0t", $realtime));
    ack_before = cfg_ack;
  end

  // Edges from the cfg_rst_n release to the first cfg_ack
  int release_edges = 0;
  bit first_pending = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      release_edges = 0;
    else
      release_edges = release_edges + 1;
  end

  always @(posedge cfg_rst_n)
    first_pending = 1;

  always @(negedge cfg_rst_n) begin
    #0.5;
    if (armed && cfg_ack)
      fail($sformatf("cfg_ack still high after cfg_rst_n fell at %0t", $realtime));
  end

  always @(posedge cfg_ack) begin
    ack_rise = $realtime;
    if (armed && !rst_n)
      fail($sformatf("cfg_ack rose during rst_n at %0t", $realtime));
    if (armed && first_pending && release_edges < FIRST_ACK_EDGES)
      fail($sformatf("first cfg_ack after cfg_rst_n at cfg_clk edge %0d, expected %0d or later, at %0t",
                     release_edges, FIRST_ACK_EDGES, $realtime));
    first_pending = 0;
  end

endmodule
