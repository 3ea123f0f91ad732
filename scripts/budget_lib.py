#!/usr/bin/env python3
"""Liberty model of the partition from its port budgets, for synthesis of the top."""

import argparse
import fnmatch
import re
import sys
import tomllib

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"budget_lib: module {top} not found in {netlist}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = []
    for direction, high, low, name in PORT.findall(body):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((name, direction, width))
    return ports


def read_budgets(config):
    settings = tomllib.load(open(config, "rb"))
    return [entry for entry in settings.get("timing", {}).get("port", [])
            if "func" in entry.get("modes", ["func"])]


def read_period(config, clock):
    settings = tomllib.load(open(config, "rb"))
    includes = settings.get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        for entry in tomllib.load(open(path, "rb")).get("timing", {}).get("clock", []):
            if entry.get("name") == clock and "func" in entry.get("modes", ["func"]):
                return entry["period_ns"] * 1000.0
    sys.exit(f"budget_lib: no functional period of {clock} in the limits that {config} includes")


def share_outside(name, direction, budgets):
    key = "input_pct" if direction == "input" else "output_pct"
    for entry in budgets:
        if key in entry and any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            return entry[key][1] / 100.0
    sys.exit(f"budget_lib: no functional budget for the {direction} {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the partition's synthesized netlist, for its ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the port budgets")
    parser.add_argument("--period", type=float, help="clock period in ps; default from the included limits")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--untimed", action="append", default=[], help="ports without arcs, as patterns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    budgets = read_budgets(args.config)
    period = args.period or read_period(args.config, args.clock)
    widths = sorted({width for _, _, width in ports if width > 1})

    lines = [
        f"library ({args.top}_budget) {{",
        '  delay_model : table_lookup;',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        '  capacitive_load_unit (1, ff);',
        '  nom_process : 1;',
        '  nom_voltage : 0.63;',
        '  nom_temperature : 100;',
        '  input_threshold_pct_rise : 50;',
        '  input_threshold_pct_fall : 50;',
        '  output_threshold_pct_rise : 50;',
        '  output_threshold_pct_fall : 50;',
        '  slew_lower_threshold_pct_rise : 10;',
        '  slew_lower_threshold_pct_fall : 10;',
        '  slew_upper_threshold_pct_rise : 90;',
        '  slew_upper_threshold_pct_fall : 90;',
    ]
    for width in widths:
        lines += [f"  type (bus{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    lines += [f"  cell ({args.top}) {{", "    area : 0;"]

    for name, direction, width in ports:
        head = f"    bus ({name}) {{" if width > 1 else f"    pin ({name}) {{"
        lines.append(head)
        if width > 1:
            lines.append(f"      bus_type : bus{width};")
        lines.append(f"      direction : {direction};")
        if name == args.clock:
            lines += ["      clock : true;", "      capacitance : 1;", "    }"]
            continue

        # Leave the test ports untimed, because the layout stitches the chains through the spine anew
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.untimed):
            lines += ["      capacitance : 1;"] if direction == "input" else []
            lines.append("    }")
            continue
        inside = (1.0 - share_outside(name, direction, budgets)) * period
        if direction == "input":
            lines += ["      capacitance : 1;", "      timing () {", f'        related_pin : "{args.clock}";',
                      "        timing_type : setup_rising;",
                      f'        rise_constraint (scalar) {{ values ("{inside:.2f}"); }}',
                      f'        fall_constraint (scalar) {{ values ("{inside:.2f}"); }}',
                      "      }"]
        else:
            lines += ["      timing () {", f'        related_pin : "{args.clock}";',
                      "        timing_type : rising_edge;",
                      f'        cell_rise (scalar) {{ values ("{inside:.2f}"); }}',
                      f'        cell_fall (scalar) {{ values ("{inside:.2f}"); }}',
                      '        rise_transition (scalar) { values ("20"); }',
                      '        fall_transition (scalar) { values ("20"); }',
                      "      }"]
        lines.append("    }")
    lines += ["  }", "}"]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"budget_lib: {len(ports)} ports of {args.top} at a {period} ps period into {args.output}")


if __name__ == "__main__":
    main()
