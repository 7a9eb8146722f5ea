#!/usr/bin/env python3
"""Parasitics of the small flat timing case"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "none"
*VENDOR "none"
*PROGRAM "tests/cases/flat_spef.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""

SHARD_PORTS = [("clk", "I"), ("din", "I"), ("dout", "O")]
SHARD_NETS = [
    ("clk", "clk", ["u_clkbuf:A"]),
    ("clk_buf", "u_clkbuf:Y", ["r_in:CLK", "r_out:CLK", "u_ram:clk"]),
    ("din", "din", ["r_in:D"]),
    ("q_in_n", "r_in:QN", ["u_inv:A"]),
    ("mid", "u_inv:Y", ["r_out:D", "u_ram:ce_in", "u_ram:we_in"]),
    ("dout_n", "r_out:QN", ["u_outinv:A"]),
    ("dout", "u_outinv:Y", ["dout"]),
]

TOP_PORTS = [("clk", "I"), ("scan_mode", "I"), ("in_data", "I"), ("out_data", "O"), ("axi_out", "O")]
TOP_NETS = [
    ("clk", "clk", ["u_root:A"]),
    ("clk_root", "u_root:Y", ["u_topbuf:A", "u_shard0:clk", "u_shard1:clk"]),
    ("clk_top", "u_topbuf:Y", ["u_axi_gate:CLK", "r_phase:CLK", "r_send:CLK", "r_recv:CLK"]),
    ("scan_mode", "scan_mode", ["u_axi_gate:SE"]),
    ("phase_n", "r_phase:QN", ["r_phase:D", "u_axi_gate:ENA"]),
    ("axi_clk_net", "u_axi_gate:GCLK", ["r_axi:CLK"]),
    ("in_data", "in_data", ["r_axi:D", "r_send:D"]),
    ("axi_q_n", "r_axi:QN", ["u_axi_out:A"]),
    ("axi_out", "u_axi_out:Y", ["axi_out"]),
    ("send_n", "r_send:QN", ["u_shard0:din", "u_shard1:din"]),
    ("back0", "u_shard0:dout", ["u_and:A"]),
    ("back1", "u_shard1:dout", ["u_and:B"]),
    ("both", "u_and:Y", ["r_recv:D"]),
    ("out_n", "r_recv:QN", ["u_out:A"]),
    ("out_data", "u_out:Y", ["out_data"]),
]


# Port direction, or the pin's role on an instance
def direction(pin, ports, is_driver):
    if ":" not in pin:
        return dict(ports)[pin]
    return "O" if is_driver else "I"


# Star from the driver, 0.5 fF on every pin and 20 ohm to each load
def net_text(name, driver, loads, ports):
    pins = [driver] + loads
    lines = [f"*D_NET {name} {0.5 * len(pins):.2f}", "*CONN"]
    for pin in pins:
        kind = "*I" if ":" in pin else "*P"
        lines.append(f"{kind} {pin} {direction(pin, ports, pin == driver)}")
    lines.append("*CAP")
    for index, pin in enumerate(pins, 1):
        lines.append(f"{index} {pin} 0.50")
    lines.append("*RES")
    for index, load in enumerate(loads, 1):
        lines.append(f"{index} {driver} {load} 0.020")
    lines.append("*END")
    return "\n".join(lines) + "\n"


# Write one SPEF beside this script
def write(name, design, ports, nets):
    path = os.path.join(HERE, name)
    with open(path, "w") as spef:
        spef.write(HEADER.format(design=design, ports="\n".join(f"{port} {kind}" for port, kind in ports)))
        for net in nets:
            spef.write("\n" + net_text(*net, ports))
    print(f"flat_spef: wrote {path}")


# Complete views
write("flat_shard.spef", "shard", SHARD_PORTS, SHARD_NETS)
write("flat_top.spef", "flat_case", TOP_PORTS, TOP_NETS)

# Shard with two nets missing, as from an extraction cut short
write("flat_shard_partial.spef", "shard", SHARD_PORTS,
      [net for net in SHARD_NETS if net[0] not in ("q_in_n", "mid")])

# Shard whose clock net misses the SRAM, as if the netlist had an extra load
short = [(name, driver, [load for load in loads if load != "u_ram:clk"]) for name, driver, loads in SHARD_NETS]
write("flat_shard_short_net.spef", "shard", SHARD_PORTS, short)

# Shard whose clock buffer has another name, as from an older layout
renamed = [(name, driver.replace("u_clkbuf", "u_clock_buffer"), [load.replace("u_clkbuf", "u_clock_buffer") for load in loads])
           for name, driver, loads in SHARD_NETS]
write("flat_shard_renamed.spef", "shard", SHARD_PORTS, renamed)
