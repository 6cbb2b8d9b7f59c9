# Hand-made scan netlists for the scan shift check

CELLS = "sky130_fd_sc_hd__"
CHAINS = 8
LENGTH = 3


def make_case(netlist_path, chains_path, skip_chain=None):
    """Write a netlist of eight short chains and their description; skip_chain leaves one flop out of that chain."""
    lines = [
        "// Hand-made scan netlist for the check's own test",
        "module shamal_pcc (core_clk, axil_clk, core_rst_n, axil_rst_n, scan_mode, scan_en, irq, scan_in, scan_out);",
        " input core_clk;", " input axil_clk;", " input core_rst_n;", " input axil_rst_n;",
        " input scan_mode;", " input scan_en;", " output irq;", " input [7:0] scan_in;", " output [7:0] scan_out;",
        "",
        " wire gated_clk;",
        f" {CELLS}sdlclkp_1 clock_gate (.CLK(core_clk), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clk));",
        f" {CELLS}conb_1 tie (.LO(irq));",
    ]
    description = ["# Hand-made chain description", "chain length domain_changes first last"]
    for k in range(CHAINS):
        previous = f"scan_in[{k}]"
        names = []
        for position in range(LENGTH):
            name = f"chain{k}_flop{position}"
            clock = "gated_clk" if k == 0 and position == 1 else "core_clk"
            if k == CHAINS - 1 and position == LENGTH - 1:
                # Pass to the AXI clock through a lockup latch, as the flow does
                lines.append(f" {CELLS}dlxtn_1 scan_lockup_{k} (.D({previous}), .GATE_N(core_clk), .Q(lockup_{k}));")
                previous = f"lockup_{k}"
                clock = "axil_clk"
            data = f"chain{k}_q0" if position else "1'b0"
            if k == 2 and position == LENGTH - 1:
                # End one chain on a scan flop with an enable, as synthesis maps enabled registers
                lines.append(f" {CELLS}sedfxtp_1 {name} (.CLK({clock}), .D({data}), .DE(1'b1), .SCD({previous}), .SCE(scan_en), .Q(chain{k}_q{position}));")
            else:
                lines.append(f" {CELLS}sdfxtp_1 {name} (.CLK({clock}), .D({data}), .SCD({previous}), .SCE(scan_en), .Q(chain{k}_q{position}));")
            names.append(name)
            if not (k == skip_chain and position == 0):
                previous = f"chain{k}_q{position}"
        lines.append(f" {CELLS}and2_1 scan_out_gate_{k} (.A({previous}), .B(scan_mode), .X(scan_out[{k}]));")
        changes = 1 if k == CHAINS - 1 else 0
        description.append(f"{k} {LENGTH} {changes} {names[0]} {names[-1]}")
    lines += ["endmodule", ""]
    with open(netlist_path, "w") as handle:
        handle.write("\n".join(lines))
    with open(chains_path, "w") as handle:
        handle.write("\n".join(description) + "\n")
