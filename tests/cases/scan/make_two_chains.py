#!/usr/bin/env python3
# ============================================================================
# make_two_chains.py
# Writes the small scan test netlists
# ============================================================================

# Chain 0 holds 21 flops on clk with one inverter inside, so it shifts
# without inversion, and ends in an AND gate whose enable comes through a
# buffer from scan_en, as a partition's scan output does behind the top's
# enable tree. Chain 1 holds 12 flops on clk, a lockup latch and 10
# flops on a gated pclk, and ends in an inverter, so it inverts. The broken
# netlist takes the scan input of one flop of chain 0 from its functional
# data instead of the flop before it.

import os

HERE = os.path.dirname(os.path.abspath(__file__))

FLAVOURS = ["R", "L", "SL"]


def netlist(broken):
    lines = []
    cells = []
    wires = []

    def cell(kind, name, pins):
        connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins)
        cells.append("  %s %s (%s);" % (kind, name, connections))

    def flop(index, name, clock, scan_net, data_net, out_net):
        flavour = FLAVOURS[index % 3]
        cell("SDFHx%d_ASAP7_75t_%s" % (1 + index % 4, flavour), name,
             [("QN", out_net), ("D", data_net), ("SE", "scan_en"), ("SI", scan_net), ("CLK", clock)])

    # ------------------------------------------------------------------------
    # Chain 0
    # ------------------------------------------------------------------------
    scan_net = "scan_in[0]"
    for index in range(21):
        out_net  = "chain0_q%d" % index
        data_net = "chain0_d%d" % index
        wires   += [out_net, data_net]
        cell("NAND2xp5_ASAP7_75t_R", "chain0_logic%d" % index,
             [("A", "chain0_q%d" % ((index + 20) % 21)), ("B", "data_in[%d]" % (index % 4)), ("Y", data_net)])
        source = data_net if (broken and index == 10) else scan_net
        flop(index, "chain0_reg%d" % index, "clk", source, data_net, out_net)
        scan_net = out_net
        if index == 7:
            wires.append("chain0_inv")
            cell("INVx1_ASAP7_75t_R", "chain0_scan_inv", [("A", out_net), ("Y", "chain0_inv")])
            scan_net = "chain0_inv"
    wires += ["chain0_tail", "scan_en_tree"]
    cell("BUFx2_ASAP7_75t_L", "scan_en_buf", [("A", "scan_en"), ("Y", "scan_en_tree")])
    cell("AND2x2_ASAP7_75t_R", "chain0_out_gate", [("A", scan_net), ("B", "scan_en_tree"), ("Y", "chain0_tail")])

    # ------------------------------------------------------------------------
    # Chain 1
    # ------------------------------------------------------------------------
    wires += ["pclk_gated", "pclk_enable"]
    cell("AND2x2_ASAP7_75t_R", "pclk_enable_gate", [("A", "presetn"), ("B", "data_in[1]"), ("Y", "pclk_enable")])
    cell("ICGx2_ASAP7_75t_R", "pclk_icg",
         [("GCLK", "pclk_gated"), ("ENA", "pclk_enable"), ("SE", "scan_en"), ("CLK", "pclk")])

    scan_net = "scan_in[1]"
    for index in range(22):
        out_net  = "chain1_q%d" % index
        data_net = "chain1_d%d" % index
        wires   += [out_net, data_net]
        cell("AND2x2_ASAP7_75t_R", "chain1_logic%d" % index,
             [("A", "rst_n"), ("B", "data_in[%d]" % (index % 4)), ("Y", data_net)])
        clock = "clk" if index < 12 else "pclk_gated"
        flop(index + 1, "chain1_reg%d" % index, clock, scan_net, data_net, out_net)
        scan_net = out_net
        if index == 11:
            wires.append("chain1_lockup")
            cell("DLLx1_ASAP7_75t_R", "chain1_lockup_latch", [("Q", "chain1_lockup"), ("D", out_net), ("CLK", "clk")])
            scan_net = "chain1_lockup"
    cell("INVx2_ASAP7_75t_SL", "chain1_scan_inv", [("A", scan_net), ("Y", "scan_out[1]")])

    # ------------------------------------------------------------------------
    # Module
    # ------------------------------------------------------------------------
    lines.append("// " + "=" * 76)
    lines.append("// %s" % ("two_chains_broken.v" if broken else "two_chains.v"))
    lines.append("// %s, written by make_two_chains.py" % ("Scan netlist with a misconnected scan input" if broken
                                                           else "Two-chain scan test netlist"))
    lines.append("// " + "=" * 76)
    lines.append("")
    lines.append("module two_chains (clk, pclk, rst_n, presetn, scan_en, test_mode, scan_in, scan_out, data_in, data_out);")
    lines.append("  input        clk;")
    lines.append("  input        pclk;")
    lines.append("  input        rst_n;")
    lines.append("  input        presetn;")
    lines.append("  input        scan_en;")
    lines.append("  input        test_mode;")
    lines.append("  input  [1:0] scan_in;")
    lines.append("  output [1:0] scan_out;")
    lines.append("  input  [3:0] data_in;")
    lines.append("  output [1:0] data_out;")
    lines.append("")
    for wire in wires:
        lines.append("  wire %s;" % wire)
    lines.append("")
    lines.extend(cells)
    lines.append("")
    lines.append("  assign scan_out[0] = chain0_tail;")
    lines.append("  assign data_out    = {chain1_q21, chain0_q20};")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


for broken, name in [(False, "two_chains.v"), (True, "two_chains_broken.v")]:
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(netlist(broken))
