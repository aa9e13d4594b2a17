// Window timing, SRAM accesses and register loads of the workload run, bound into the testbench.

`timescale 1ns/1ps

// REGISTER GROUPS
// Flops of one bus (its name without the bit index) load at the same edge.
// An edge is unchanged for the bus when no bit of it changes, which is what a
// clock gate on the whole bus could save.
package power_probe_pkg;
  int      group_index[string];
  string   group_name[$];
  realtime group_edge[$];
  bit      group_changed[$];
  longint  group_loads[$];
  longint  group_unchanged[$];

  // path is the probe's own, inside the flop
  function automatic string bus_of(string path);
    int last;
    last = path.len() - 1;
    while (last > 0 && path.getc(last) != ".")
      last--;
    last--;
    for (int i = 0; i <= last; i++)
      if (path.getc(i) == "$") begin
        last = i - 1;
        break;
      end
    if (path.getc(last) == "]") begin
      int open_at = last;
      while (open_at > 0 && path.getc(open_at) != "[")
        open_at--;
      last = open_at - 1;
    end
    return path.substr(0, last);
  endfunction

  function automatic int group_of(string path);
    string name = bus_of(path);
    if (!group_index.exists(name)) begin
      group_index[name] = group_name.size();
      group_name.push_back(name);
      group_edge.push_back(-1.0);
      group_changed.push_back(1'b0);
      group_loads.push_back(0);
      group_unchanged.push_back(0);
    end
    return group_index[name];
  endfunction

  function automatic void close_edge(int id);
    if (group_edge[id] >= 0.0) begin
      group_loads[id]++;
      if (!group_changed[id])
        group_unchanged[id]++;
    end
  endfunction

  function automatic void group_load(int id, bit changed);
    if (group_edge[id] != $realtime) begin
      close_edge(id);
      group_edge[id]    = $realtime;
      group_changed[id] = 1'b0;
    end
    if (changed)
      group_changed[id] = 1'b1;
  endfunction

  function automatic void report_groups();
    foreach (group_name[id]) begin
      close_edge(id);
      group_edge[id] = -1.0;
      $display("POWER bus %s loads %0d unchanged %0d", group_name[id], group_loads[id], group_unchanged[id]);
    end
  endfunction
endpackage

// WINDOW
// Prints the edge and time at which the measurement window opens and closes,
// and the next pass start after the opening.
module power_window_probe (
  input logic   clock,
  input bit     window_on,
  input longint cycle,
  input longint pass_base
);
  realtime first_rise  = -1.0;
  realtime last_rise   = 0.0;
  realtime period_seen = 0.0;
  longint  next_start  = -1;

  always @(posedge clock) begin
    if (first_rise < 0.0)
      first_rise = $realtime;
    else
      period_seen = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(posedge window_on) begin
    next_start = pass_base + 256 * ((cycle - pass_base) / 256 + 1);
    $display("POWER window opens at %0.3f ns, edge %0d (pass %0d, offset %0d), edge %0d rose at %0.3f ns",
             $realtime, cycle, (cycle - pass_base) / 256, (cycle - pass_base) % 256, cycle, last_rise);
    $display("POWER pass base edge %0d, first edge at %0.3f ns, period %0.4f ns", pass_base, first_rise, period_seen);
  end

  always @(negedge clock)
    if (cycle == next_start)
      $display("POWER next pass start edge %0d at %0.3f ns", cycle, last_rise);

  always @(negedge window_on)
    $display("POWER window closes at %0.3f ns, edge %0d (pass %0d, offset %0d)",
             $realtime, cycle, (cycle - pass_base) / 256, (cycle - pass_base) % 256);

  final
    power_probe_pkg::report_groups();
endmodule

// SRAM PORTS
// A write is unchanged when every bit that its mask enables already holds
// the value written. The shadow copy follows this port's writes alone, which
// is exact while the other port of the macro only reads.
module power_port_probe (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [7:0]  address,
  input logic [31:0] data,
  input logic [31:0] mask
);
  longint      reads     = 0;
  longint      writes    = 0;
  longint      unchanged = 0;
  longint      idle      = 0;
  real         from_ns   = 1.0e12;   // counted when from_ns < t <= to_ns
  real         to_ns     = 1.0e12;
  logic [31:0] shadow[256];
  logic [31:0] known[256];

  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    foreach (known[i])
      known[i] = '0;
  end

  always @(posedge clock) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      if (enable && write) begin
        writes++;
        if ((known[address] & mask) == mask && ((shadow[address] ^ data) & mask) == '0)
          unchanged++;
      end
      else if (enable && read)
        reads++;
      else
        idle++;
    end
    if (enable && write) begin
      shadow[address] = (shadow[address] & ~mask) | (data & mask);
      known[address]  = known[address] | mask;
    end
  end

  final
    $display("POWER port %m reads %0d writes %0d unchanged %0d idle %0d", reads, writes, unchanged, idle);
endmodule

// REGISTERS
// A load is an edge at the clock pin. It is wasted when the flop's next
// state equals its output.
module power_flop_probe (
  input logic clock,
  input logic data,
  input logic scan_data,
  input logic scan_enable,
  input logic q
);
  longint loads     = 0;
  longint unchanged = 0;
  real    from_ns   = 1.0e12;   // counted when from_ns < t <= to_ns
  real    to_ns     = 1.0e12;
  int     group;
  bit     same;

  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    group = power_probe_pkg::group_of($sformatf("%m"));
  end

  always @(posedge clock)
    if ($realtime > from_ns && $realtime <= to_ns) begin
      same = (scan_enable ? scan_data : data) === q;
      loads++;
      if (same)
        unchanged++;
      power_probe_pkg::group_load(group, !same);
    end

  final
    $display("POWER flop %m loads %0d unchanged %0d", loads, unchanged);
endmodule

// ZERO CHARGE
// Edges at which the history word or a lane's operand holds a zero charge,
// in the RTL run.
module power_charge_probe (
  input logic       clock,
  input logic [9:0] charge
);
  longint edges   = 0;
  longint zero    = 0;
  real    from_ns = 1.0e12;   // counted when from_ns < t <= to_ns
  real    to_ns   = 1.0e12;

  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
  end

  always @(posedge clock)
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if (charge == '0)
        zero++;
    end

  final
    $display("POWER charge %m edges %0d zero %0d", edges, zero);
endmodule

bind blff_tb power_window_probe u_power_window (
  .clock     (clk_core),
  .window_on (window_on),
  .cycle     (cycle),
  .pass_base (pass_base)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_port_probe u_power_port_a (
  .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .data (A_DIN), .mask (A_BM)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_port_probe u_power_port_b (
  .clock (B_CLK), .enable (B_MEN), .write (B_WEN), .read (B_REN), .address (B_ADDR), .data (B_DIN), .mask (B_BM)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist power_port_probe u_power_port_a (
  .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .data (A_DIN), .mask (A_BM)
);

`ifndef POWER_PROBE_NETLIST
bind blff_lane power_charge_probe u_power_charge (
  .clock (clk), .charge (operand_charge)
);

bind blff_history power_charge_probe u_power_charge (
  .clock (clk), .charge (history_charge)
);
`else
bind sg13g2_sdfrbpq_1 power_flop_probe u_power_flop (
  .clock (CLK), .data (D), .scan_data (SCD), .scan_enable (SCE), .q (Q)
);
`endif
