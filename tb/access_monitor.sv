// =============================================================================
// access_monitor.sv : macro access counts of a testbench run
// =============================================================================

package access_monitor_pkg;

  class access_count;
    string  path;
    string  master;
    string  port;
    longint reads;
    longint writes;

    function new(string path, string master, string port);
      this.path   = path;
      this.master = master;
      this.port   = port;
    endfunction
  endclass

  access_count counts[$];
  bit          window_open;
  longint      cycles;
  realtime     opened_at;
  realtime     last_edge;

endpackage

// -----------------------------------------------------------------------------
// Window: every rising edge of clk with rst_n high
// -----------------------------------------------------------------------------

module access_window (
  input logic clk,
  input logic rst_n
);
  import access_monitor_pkg::*;

  // The bench moves rst_n between clock edges, so the monitors of the macros
  // read a settled window_open at every edge.
  always_comb window_open = (rst_n === 1'b1);

  always @(posedge clk) begin
    if (window_open) begin
      if (cycles == 0)
        opened_at = $realtime;
      cycles++;
      last_edge = $realtime;
    end
  end

  final begin
    $display("ACCESS WINDOW %0d cycles of clk, first edge %0.3f ns, last edge %0.3f ns",
             cycles, opened_at, last_edge);
    $display("ACCESS %-60s %-18s %-5s %9s %9s", "monitor", "master", "port", "reads", "writes");
    foreach (counts[i])
      $display("ACCESS %-60s %-18s %-5s %9d %9d", counts[i].path, counts[i].master, counts[i].port,
               counts[i].reads, counts[i].writes);
  end

endmodule

// -----------------------------------------------------------------------------
// Counter of one macro port, on the core clock of its wrapper
// -----------------------------------------------------------------------------

module access_counter #(
  parameter string MASTER = "",
  parameter string PORT   = "rw"
) (
  input logic clk,
  input logic read,
  input logic write
);
  import access_monitor_pkg::*;

  access_count count;

  initial begin
    count = new($sformatf("%m"), MASTER, PORT);
    counts.push_back(count);
  end

  always @(posedge clk) begin
    if (window_open) begin
      if (read === 1'b1)
        count.reads++;
      if (write === 1'b1)
        count.writes++;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------

bind pdcp_rx_reorder access_window u_access_window (.clk(clk), .rst_n(rst_n));

bind sram_256x64 access_counter #(.MASTER("fakeram_256x64"), .PORT("rw"))
  u_access_rw (.clk(clk), .read(ce && !we), .write(ce && we));
bind sram_256x32 access_counter #(.MASTER("fakeram7_256x32"), .PORT("rw"))
  u_access_rw (.clk(clk), .read(ce && !we), .write(ce && we));

bind regfile_128x64 access_counter #(.MASTER("fakeregfile_128x64"), .PORT("read"))
  u_access_read (.clk(clk), .read(ren), .write(1'b0));
bind regfile_128x64 access_counter #(.MASTER("fakeregfile_128x64"), .PORT("write"))
  u_access_write (.clk(clk), .read(1'b0), .write(wen));
