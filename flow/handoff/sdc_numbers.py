#!/usr/bin/env python3
"""Write a level's constraints for one mode and corner with every port delay in numbers."""
import argparse
import re
import sys

PORTS = re.compile(r"^(?P<head>.*?) \[get_ports \{(?P<ports>[^}]*)\}\]$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{(?P<pin>[^}]+)\}\]")
DELAY = re.compile(r"^(?P<command>set_input_delay|set_output_delay) (?P<value>-?[0-9.]+) (?P<rest>.*)$")
LIB_CELL_DERATE = re.compile(r"^set_timing_derate .*\[get_lib_cells \{(?P<cell>[^}]+)\}\]$")


def fail(message):
    sys.exit(f"sdc_numbers: {message}")


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: line not understood: {line.strip()}")
            try:
                arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail(f"{path}: no arrival at {fields[0]}: {line.strip()}")
    return arrivals


# The timer counts a -max delay from the reference register's late clock
# arrival and a -min delay from its early one, at inputs and outputs alike.
def in_numbers(line, arrivals, used):
    reference = REFERENCE.search(line)
    if not reference:
        return line
    delay = DELAY.match(line)
    if not delay:
        fail(f"reference pin outside a port delay: {line}")
    pin = reference.group("pin")
    if pin not in arrivals:
        fail(f"no arrival measured at {pin}")
    used.add(pin)
    early, late = arrivals[pin]
    rest = delay.group("rest")
    maximum = " -max" in rest
    if maximum == (" -min" in rest):
        fail(f"delay without exactly one of -min and -max: {line}")
    value = float(delay.group("value"))
    arrival = late if maximum else early
    value += arrival if delay.group("command") == "set_input_delay" else -arrival
    return f"{delay.group('command')} {value:.4f} {REFERENCE.sub('', rest)}"


# The timer writes the derates of single library cells in an order that
# changes from session to session. Each run of them is put in cell order,
# which leaves their meaning as it was.
def in_cell_order(keys):
    ordered = []
    run = []
    for key in keys + [None]:
        match = LIB_CELL_DERATE.match(key) if key else None
        if match:
            run.append((match.group("cell"), key))
            continue
        ordered.extend(key for _, key in sorted(run))
        run = []
        if key:
            ordered.append(key)
    return ordered


def port_list(ports):
    lines = []
    for start in range(0, len(ports), 8):
        lines.append(" ".join(ports[start:start + 8]))
    return " \\\n    ".join(lines)


def wrapped(command):
    if len(command) <= 100:
        return command
    parts = re.split(r" (?=\[get_|-from |-through |-to )", command)
    return " \\\n    ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("arrivals")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    used = set()
    order = []
    groups = {}
    with open(args.raw) as source:
        commands = source.read().replace("\\\n", " ").split("\n")
    for line in commands:
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        line = in_numbers(line, arrivals, used)
        if "reference_pin" in line:
            fail(f"reference pin left: {line}")
        match = PORTS.match(line)
        key = match.group("head") if match else line
        if key not in groups:
            groups[key] = []
            order.append(key)
        if match:
            groups[key].extend(match.group("ports").split())
    if set(arrivals) != used:
        fail(f"arrival of {sorted(set(arrivals) - used)} measured but not used")

    with open(args.output, "w") as output:
        output.write(f"# {args.title}\n")
        for pin in sorted(used):
            early, late = arrivals[pin]
            output.write(f"# port delays count from the clock at {pin}, {early:.1f} ps early and {late:.1f} ps late\n")
        output.write("# times in ps, capacitances in fF\n\n")
        for key in in_cell_order(order):
            ports = groups[key]
            output.write(f"{wrapped(key)} [get_ports {{{port_list(ports)}}}]\n" if ports else f"{wrapped(key)}\n")


if __name__ == "__main__":
    main()
