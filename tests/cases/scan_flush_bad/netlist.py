#!/usr/bin/env python3
"""Writes a small scan netlist of 18 chains, five of them faulty, and its chain file."""
import sys

CHAINS = 18
LENGTH = 3
FLOP = "SDFHx1_ASAP7_75t_R"


def main():
    netlist_path, chains_path = sys.argv[1:3]
    lines = [
        "module rce (core_clk, dp_clk, core_rst_n, dp_rst_n, scan_en, scan_in, scan_out);",
        "  input core_clk;",
        "  input dp_clk;",
        "  input core_rst_n;",
        "  input dp_rst_n;",
        "  input scan_en;",
        "  input [17:0] scan_in;",
        "  output [17:0] scan_out;",
        "  TIELOx1_ASAP7_75t_R tie_low (.L(low));",
        "  BUFx4_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_tree));",
    ]
    listed = []
    for chain in range(CHAINS):
        clock = "core_clk" if chain < 16 else "dp_clk"
        names = [f"chain{chain}_flop{i}" for i in range(LENGTH)]
        inputs = [f"scan_in[{chain}]"] + [f"{name}_qn" for name in names[:-1]]
        flop_clock = clock

        # Chain 0 shifts through a clock gate with its enable low, as it must
        if chain == 0:
            lines.append(f"  ICGx1_ASAP7_75t_R chain0_gate (.CLK({clock}), .ENA(low), .SE(scan_en_tree), .GCLK(chain0_clock));")
            flop_clock = "chain0_clock"
        # Chain 3: the link into the last flop is tied low
        if chain == 3:
            inputs[2] = "low"
        # Chain 5: the last flop takes the first one's output, past the middle one
        if chain == 5:
            inputs[2] = f"{names[0]}_qn"
        # Chain 8: an inverter in the first link turns the pattern over
        if chain == 8:
            lines.append(f"  INVx1_ASAP7_75t_R chain8_inverter (.A({names[0]}_qn), .Y(chain8_turned));")
            inputs[1] = "chain8_turned"
        # Chain 12: the clock gate's test enable is tied low, so the chain never shifts
        if chain == 12:
            lines.append(f"  ICGx1_ASAP7_75t_R chain12_gate (.CLK({clock}), .ENA(low), .SE(low), .GCLK(chain12_clock));")
            flop_clock = "chain12_clock"

        for name, scan_input in zip(names, inputs):
            lines.append(f"  {FLOP} {name} (.CLK({flop_clock}), .D(low), .SE(scan_en_tree), .SI({scan_input}), .QN({name}_qn));")
        lines.append(f"  BUFx2_ASAP7_75t_R chain{chain}_out (.A({names[-1]}_qn), .Y(scan_out[{chain}]));")

        # Chain 17: the chain file lists a flop that the netlist does not have
        if chain == 17:
            names = names + [f"chain{chain}_flop{LENGTH}"]
        listed.append(f"chain {chain} {clock} {len(names)} {' '.join(names)}")
    lines.append("endmodule")
    with open(netlist_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(chains_path, "w") as out:
        out.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
