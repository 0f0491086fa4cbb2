#!/usr/bin/env python3
# Bank pin events and completions of a counterexample, one line a clock cycle
import argparse
import sys


def read_vcd(path):
    codes = {}
    changes = {}
    scope = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$scope":
                scope.append(parts[2])
            elif parts[0] == "$upscope":
                scope.pop()
            elif parts[0] == "$var":
                name = ".".join(scope[1:] + [parts[4]])
                codes.setdefault(parts[3], []).append(name)
                changes.setdefault(name, [])
            elif parts[0].startswith("#"):
                time = int(parts[0][1:])
            elif parts[0][0] == "b":
                for name in codes.get(parts[1], []):
                    changes[name].append((time, parts[0][1:]))
            elif parts[0][0] in "01xz" and len(parts) == 1:
                for name in codes.get(parts[0][1:], []):
                    changes[name].append((time, parts[0][0]))
    return changes


# value of every signal at each rising clock edge, the first sample counting as one
def cycles(changes, clock):
    times = sorted({time for values in changes.values() for time, _ in values})
    position = {name: 0 for name in changes}
    current = {}
    previous_clock = None
    samples = []
    for time in times:
        for name, values in changes.items():
            index = position[name]
            while index < len(values) and values[index][0] <= time:
                current[name] = values[index][1]
                index += 1
            position[name] = index
        level = current.get(clock)
        if level == "1" and previous_clock != "1":
            samples.append(dict(current))
        previous_clock = level
    return samples


def number(value):
    if value is None or any(bit not in "01" for bit in value):
        return None
    return int(value, 2)


# Signals outside the cone of the failed check are not in the trace.
def show(value, form):
    return "?" if value is None else form % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--bank", default="", help="instance prefix, such as u_bank0")
    args = parser.parse_args()

    prefix = args.bank + "." if args.bank else ""
    changes = read_vcd(args.vcd)
    if prefix + "clk" not in changes:
        sys.exit(f"trace_summary: no {prefix}clk in {args.vcd}")

    def get(sample, name):
        return number(sample.get(prefix + name))

    for cycle, sample in enumerate(cycles(changes, prefix + "clk")):
        events = []
        if get(sample, "rst_n") == 0:
            events.append("reset")
        if get(sample, "rsp_valid"):
            flags = [flag for flag in ("first", "last", "short", "zero") if get(sample, "rsp_" + flag)]
            events.append(" ".join(["response tag %s psn %s syndrome %s" % (
                show(get(sample, "rsp_tag"), "0x%02x"), show(get(sample, "rsp_psn"), "0x%06x"),
                show(get(sample, "rsp_syndrome"), "%d"))] + flags))
        if get(sample, "post_valid"):
            if get(sample, "post_header"):
                events.append("post header tag %s psn %s count %s" % (
                    show(get(sample, "post_tag"), "0x%02x"), show(get(sample, "post_psn"), "0x%06x"),
                    show(get(sample, "post_count"), "%d")))
            else:
                events.append("post offsets tag %s" % show(get(sample, "post_tag"), "0x%02x"))
        if get(sample, "done"):
            events.append("loop: done, error_seen %s, syndrome %s" % (
                show(get(sample, "error_seen"), "%d"), show(get(sample, "context_syndrome_error"), "%d")))
        if events:
            print("cycle %3d  %s" % (cycle, "; ".join(events)))


if __name__ == "__main__":
    main()
