#!/usr/bin/env python3
"""Check SRAM port duties from a bench run against their ceilings.

The run's log is that of scripts/sram_duty_tb.sv: the bench's own lines, ending in "BENCH PASS", and one
"DUTY <port> <edges high> <edges>" line a port. The ceilings file has one "<port> <percent>" line a port.
Every port must appear once in each, every DUTY line must parse, the run must have passed, and no port's
enable may be high at more of the core clock's edges than its ceiling allows. Any other outcome fails, with
one line on stderr that gives the reason.
"""
import argparse
import re
import sys

DUTY_LINE = re.compile(r"DUTY (\S+) (\d+) (\d+)")


class Failure(Exception):
    pass


def read_ceilings(path):
    ceilings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Failure(f"missing file {path}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 2:
            raise Failure(f"unparsed ceiling line {number} of {path}")
        try:
            value = float(fields[1])
        except ValueError:
            raise Failure(f"unparsed ceiling line {number} of {path}")
        if fields[0] in ceilings:
            raise Failure(f"port {fields[0]} given twice in {path}")
        ceilings[fields[0]] = value
    if not ceilings:
        raise Failure(f"no ceilings in {path}")
    return ceilings


def read_duties(path):
    duties = {}
    passed = False
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Failure(f"missing file {path}")
    for line in lines:
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("DUTY"):
            continue
        match = DUTY_LINE.fullmatch(line.strip())
        if not match:
            raise Failure(f"unparsed duty line: {line.strip()}")
        port, high, edges = match.group(1), int(match.group(2)), int(match.group(3))
        if port in duties:
            raise Failure(f"port {port} reported twice")
        if edges == 0 or high > edges:
            raise Failure(f"port {port}: {high} of {edges} edges is no duty")
        duties[port] = (high, edges)
    if not passed:
        raise Failure("the bench run did not pass")
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the duty run")
    parser.add_argument("ceilings", help="ceiling in percent for each port")
    args = parser.parse_args()
    try:
        ceilings = read_ceilings(args.ceilings)
        duties = read_duties(args.log)
        missing = sorted(set(ceilings) - set(duties))
        if missing:
            raise Failure(f"no duty for port {missing[0]}")
        extra = sorted(set(duties) - set(ceilings))
        if extra:
            raise Failure(f"no ceiling for port {extra[0]}")
        over = []
        print(f"{'port':<18} {'high':>7} {'edges':>7} {'duty %':>7} {'ceiling %':>9}")
        for port in ceilings:
            high, edges = duties[port]
            duty = 100.0 * high / edges
            print(f"{port:<18} {high:>7} {edges:>7} {duty:>7.2f} {ceilings[port]:>9.1f}")
            if duty > ceilings[port]:
                over.append(f"{port} {duty:.2f}% over {ceilings[port]:.1f}%")
        if over:
            raise Failure("duty over ceiling: " + ", ".join(over))
    except Failure as failure:
        print(f"sram_duty: {failure}", file=sys.stderr)
        return 1
    print(f"sram_duty: {len(ceilings)} ports within their ceilings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
