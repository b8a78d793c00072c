#!/usr/bin/env python3
"""Port trace comparison of two RTL versions"""

import argparse
import sys

# Map the extended VCD states to plain logic values
STATES = {}
for letters, value in (("DL0dl", "0"), ("UH1uh", "1"), ("ZTFzf", "z")):
    for letter in letters:
        STATES[letter] = value


def read_header(stream, path):
    ports = {}
    order = []
    for line in stream:
        words = line.split()
        if words[:1] == ["$var"]:
            if len(words) < 5 or words[1] != "port":
                raise ValueError(f"{path}: unreadable declaration: {line.strip()}")
            width = 1 if words[2] == "1" else int(words[2].strip("[]").split(":")[0]) + 1
            ports[words[3]] = (words[4], width)
            order.append(words[4])
        elif words[:1] == ["$enddefinitions"]:
            return ports, order
    raise ValueError(f"{path}: no end of the declarations")


def changes(stream, ports):
    """Yield each time step as (time in ps, {port: value})."""
    time = None
    step = {}
    for line in stream:
        if line.startswith("#"):
            if step:
                yield time, step
                step = {}
            time = int(line[1:])
        elif line.startswith("p"):
            words = line.split()
            if len(words) != 4 or words[3] not in ports:
                raise ValueError(f"unreadable change at {time} ps: {line.strip()}")
            name, width = ports[words[3]]
            value = "".join(STATES.get(letter, "x") for letter in words[0][1:])
            if len(value) != width:
                raise ValueError(f"{name} at {time} ps has {len(value)} bits, not {width}")
            step[name] = value
    if step:
        yield time, step


def last_time(path):
    """Return the time of a trace's last step, read from its end."""
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        size = stream.tell()
        stream.seek(max(0, size - (1 << 20)))
        lines = stream.read().decode(errors="replace").splitlines()
    for line in reversed(lines):
        if line.startswith("#"):
            return int(line[1:])
    raise ValueError(f"{path}: no time step in the last MB")


def shown(value):
    if set(value) <= {"0", "1"}:
        return f"0x{int(value, 2):0{(len(value) + 3) // 4}x}"
    return f"'b{value}"


def compare(reference_path, candidate_path, prefix=False):
    """Return (time, port, reference value, candidate value) of the first difference, the step count and the
    time steps that the candidate has beyond the reference's last one."""
    with open(reference_path) as reference, open(candidate_path) as candidate:
        reference_ports, reference_order = read_header(reference, reference_path)
        candidate_ports, candidate_order = read_header(candidate, candidate_path)
        if reference_order != candidate_order:
            missing = sorted(set(reference_order) ^ set(candidate_order))
            return (0, f"port list ({' '.join(missing) or 'order'})", " ".join(reference_order),
                    " ".join(candidate_order)), 0, 0

        # Step both traces through time and compare every port's value after each step
        reference_steps = changes(reference, reference_ports)
        candidate_steps = changes(candidate, candidate_ports)
        reference_value = {}
        candidate_value = {}
        end = (float("inf"), {})
        reference_next = next(reference_steps, end)
        candidate_next = next(candidate_steps, end)
        # With a prefix, the candidate may go on after the reference ends. The reference's
        # last step is left out, since the simulator can stop part way through it.
        reference_end = last_time(reference_path) if prefix else None
        steps = 0
        beyond = 0
        while reference_next is not end or candidate_next is not end:
            if prefix and (reference_next is end or reference_next[0] >= reference_end):
                rest = [candidate_next] if candidate_next is not end else []
                beyond = sum(1 for step in rest + list(candidate_steps) if step[0] > reference_end)
                break
            time = min(reference_next[0], candidate_next[0])
            touched = set()
            if reference_next[0] == time:
                reference_value.update(reference_next[1])
                touched.update(reference_next[1])
                reference_next = next(reference_steps, end)
            if candidate_next[0] == time:
                candidate_value.update(candidate_next[1])
                touched.update(candidate_next[1])
                candidate_next = next(candidate_steps, end)
            for name in reference_order:
                if name in touched and reference_value.get(name) != candidate_value.get(name):
                    return (time, name, reference_value.get(name, "none"),
                            candidate_value.get(name, "none")), steps, 0
            steps += 1
        if steps == 0:
            return (0, "trace", "no value change", "no value change"), 0, 0
        return None, steps, beyond


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--prefix", action="store_true",
                        help="the reference may end first; the candidate's later steps are counted, not compared")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    options = parser.parse_args()

    try:
        difference, steps, beyond = compare(options.reference, options.candidate, options.prefix)
    except (OSError, ValueError, KeyError) as error:
        print(f"lockstep: {options.run}: {options.scope}: unreadable trace: {error}")
        return 1
    if difference is None and beyond:
        print(f"lockstep: {options.run}: {options.scope}: same at all {steps} time steps of the reference, "
              f"{beyond} more after its end")
        return 0
    if difference is None:
        print(f"lockstep: {options.run}: {options.scope}: same at all {steps} time steps")
        return 0
    time, port, reference, candidate = difference
    print(f"lockstep: {options.run}: {options.scope}: first difference at {time / 1000:.3f} ns, "
          f"port {port}: release {shown(reference)}, checkout {shown(candidate)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
