#!/usr/bin/env python3
"""Port trace comparison of release 1.4's RTL with the ECO 2 RTL (release 1.4.1)

Both RTLs run the patched testbench. Every port of rsp_top and of each bank must
be equal at every time step, except the ring data of the answers that release
1.4.1 changes:

- a write to a read-only register (ID 0x00 or STATUS 0x03 at hop 0, STATUS 0x08
  at hops 1 to 4): status 0 in release 1.4, status 3 in 1.4.1, with the same
  data bytes, except for ID, whose value goes from 0x52535001 to 0x52535002;
- a read of ID: status 0 in both, value 0x52535001 and 0x52535002.

Such an answer may differ wherever it travels: on ring_out_data of the node
that sends it and of each node behind it, and on ring_in_data of each bank
that it enters. A status-1 answer (core side in reset) must be the same in
both. Every other answer of that kind must differ, exactly as above, and
every other difference, on any port, at any time, fails.

The node that answered is the hop count of the last request at the top's
ring_in whose address byte the answer echoes.
"""

import argparse
import bisect
import sys

from lockstep_compare import changes, read_header, shown

SCOPES = ("rsp_top", "bank0", "bank1", "bank2", "bank3")
RING_PORTS = ("clk_ring", "rst_ring_n", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data")
READ_ONLY = {(0, 0x00), (0, 0x03)} | {(hop, 0x08) for hop in range(1, 5)}
ID_RELEASE = 0x52535001
ID_ECO = 0x52535002


def ring_frames(path):
    """Sample the ring ports at each rising clk_ring edge and split each byte stream into frames.

    Returns {data port: [frame]}, where a frame is a dict with its bytes, the time at
    which its first byte was launched, and the time at which the next byte on that
    port is launched (the end of the span in which its bytes stand on the wire)."""
    with open(path) as stream:
        ports, _ = read_header(stream, path)
        value = {}
        previous_edge = None
        streams = {"ring_in_data": [], "ring_out_data": []}
        for time, step in changes(stream, ports):
            step = {name: bits for name, bits in step.items() if name in RING_PORTS}
            if step.get("clk_ring") == "1" and value.get("clk_ring") == "0":
                # Values before this edge are what the edge samples; each was launched at the previous edge
                for side in ("in", "out"):
                    valid = value.get(f"ring_{side}_valid")
                    data = value.get(f"ring_{side}_data", "")
                    if value.get("rst_ring_n") != "1":
                        streams[f"ring_{side}_data"].append(("reset", time, previous_edge, None))
                    elif valid == "1" and previous_edge is not None:
                        byte = int(data, 2) if set(data) <= {"0", "1"} else None
                        streams[f"ring_{side}_data"].append(("byte", time, previous_edge, byte))
                previous_edge = time
            value.update(step)

    frames = {}
    for port, samples in streams.items():
        found = []
        current = None
        for kind, _, launch, byte in samples:
            if kind == "reset":
                if current is not None and len(current["bytes"]) == 6:
                    current["next_launch"] = launch
                current = None
                continue
            if current is not None and len(current["bytes"]) == 6:
                current["next_launch"] = launch
                current = None
            if current is None:
                current = {"bytes": [], "launch": launch, "next_launch": float("inf")}
                found.append(current)
            current["bytes"].append(byte)
        frames[port] = [frame for frame in found if len(frame["bytes"]) == 6 and None not in frame["bytes"]]
    return frames


def requests_at_top(frames):
    """Requests at the top's ring_in: (launch of the last byte, hop count, address byte)."""
    found = []
    for frame in frames["ring_in_data"]:
        header = frame["bytes"][0]
        if header & 0x80 == 0:
            found.append((frame["launch"], header & 0x7F, frame["bytes"][1]))
    return found


def value_of(frame):
    return int.from_bytes(bytes(frame["bytes"][2:6]), "little")


def judge_answer(reference, candidate, request):
    """Return (changed, problem) for two answers to the same request."""
    if request is None:
        return False, "an answer to no request at ring_in"
    hop, address_byte = request[1], request[2]
    write = address_byte >> 7
    address = address_byte & 0x7F
    read_only_write = write and (hop, address) in READ_ONLY
    id_read = not write and (hop, address) == (0, 0x00)
    same = reference["bytes"] == candidate["bytes"]
    reference_status = (reference["bytes"][0] >> 5) & 3
    candidate_status = (candidate["bytes"][0] >> 5) & 3
    what = f"{'write' if write else 'read'} of hop {hop} register 0x{address:02x}"
    if not (read_only_write or id_read):
        return False, None if same else f"{what} answered differently"
    if reference_status == 1 and candidate_status == 1:
        return False, None if same else f"{what} answered with status 1 differently"
    if same:
        return False, f"{what} answered the same in both (status {candidate_status}, 0x{value_of(reference):08x})"
    if reference["bytes"][1] != candidate["bytes"][1] or reference["bytes"][0] & 0x9F != 0x80 \
            or candidate["bytes"][0] & 0x9F != 0x80:
        return False, f"{what}: header or address byte changed beyond the status"
    expected_status = (0, 3) if read_only_write else (0, 0)
    if (reference_status, candidate_status) != expected_status:
        return False, f"{what}: status {reference_status} in release 1.4 and {candidate_status} in 1.4.1, " \
                      f"expected {expected_status[0]} and {expected_status[1]}"
    if (hop, address) == (0, 0x00):
        if (value_of(reference), value_of(candidate)) != (ID_RELEASE, ID_ECO):
            return False, f"{what}: value 0x{value_of(reference):08x} and 0x{value_of(candidate):08x}, " \
                          f"expected 0x{ID_RELEASE:08x} and 0x{ID_ECO:08x}"
    elif value_of(reference) != value_of(candidate):
        return False, f"{what}: value 0x{value_of(reference):08x} and 0x{value_of(candidate):08x} differ"
    return True, None


def allowed_spans(scope, reference_frames, candidate_frames, requests, problems):
    """Pair the answers of both traces, judge each, and return the spans in which each ring data port
    may differ, and the number of changed answers on each port."""
    spans = {}
    counts = {}
    request_times = [request[0] for request in requests]
    for port in ("ring_in_data", "ring_out_data"):
        if scope == "rsp_top" and port == "ring_in_data":
            continue
        candidates = {frame["launch"]: frame for frame in candidate_frames[port]}
        spans[port] = []
        counts[port] = 0
        for reference in reference_frames[port]:
            candidate = candidates.pop(reference["launch"], None)
            if candidate is None:
                problems.append(f"{scope}: {port}: no frame at {reference['launch'] / 1000:.3f} ns in 1.4.1")
                continue
            if reference["bytes"][0] & 0x80 == 0:
                if reference["bytes"] != candidate["bytes"]:
                    problems.append(f"{scope}: {port}: request at {reference['launch'] / 1000:.3f} ns differs")
                continue
            # The request that this answer echoes
            request = None
            index = bisect.bisect_left(request_times, reference["launch"]) - 1
            while index >= 0:
                if requests[index][2] == reference["bytes"][1] and requests[index][1] < 5:
                    request = requests[index]
                    break
                index -= 1
            changed, problem = judge_answer(reference, candidate, request)
            if problem:
                problems.append(f"{scope}: {port}: answer at {reference['launch'] / 1000:.3f} ns: {problem}")
            if changed:
                counts[port] += 1
                spans[port].append((reference["launch"], min(reference["next_launch"],
                                                             candidate["next_launch"])))
        for launch in sorted(candidates):
            problems.append(f"{scope}: {port}: frame at {launch / 1000:.3f} ns only in 1.4.1")
    return spans, counts


def inside(spans, time):
    index = bisect.bisect_right(spans, (time, float("inf"))) - 1
    return index >= 0 and spans[index][0] <= time < spans[index][1]


def compare_steps(reference_path, candidate_path, spans):
    """Step both traces together. Return the first difference outside the spans, the number of
    steps, and the number of steps with an allowed difference."""
    with open(reference_path) as reference, open(candidate_path) as candidate:
        reference_ports, reference_order = read_header(reference, reference_path)
        candidate_ports, candidate_order = read_header(candidate, candidate_path)
        if reference_order != candidate_order:
            return (0, "port list", " ".join(reference_order), " ".join(candidate_order)), 0, 0
        reference_steps = changes(reference, reference_ports)
        candidate_steps = changes(candidate, candidate_ports)
        reference_value = {}
        candidate_value = {}
        end = (float("inf"), {})
        reference_next = next(reference_steps, end)
        candidate_next = next(candidate_steps, end)
        steps = 0
        differing = 0
        different = set()
        while reference_next is not end or candidate_next is not end:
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
            for name in touched:
                if reference_value.get(name) != candidate_value.get(name):
                    different.add(name)
                else:
                    different.discard(name)

            # A difference, new or held, is allowed only inside a changed answer's span on its port
            allowed = False
            for name in sorted(different, key=reference_order.index):
                if name in spans and inside(spans[name], time):
                    allowed = True
                else:
                    return (time, name, reference_value.get(name, "none"), candidate_value.get(name, "none")), \
                        steps, differing
            differing += allowed
            steps += 1
        return None, steps, differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("reference", help="folder of release 1.4's traces")
    parser.add_argument("candidate", help="folder of release 1.4.1's traces")
    options = parser.parse_args()

    problems = []
    try:
        reference_frames = {scope: ring_frames(f"{options.reference}/{scope}.evcd") for scope in SCOPES}
        candidate_frames = {scope: ring_frames(f"{options.candidate}/{scope}.evcd") for scope in SCOPES}
        requests = requests_at_top(reference_frames["rsp_top"])
        if requests != requests_at_top(candidate_frames["rsp_top"]):
            problems.append("rsp_top: the requests at ring_in differ")
        counts = {}
        for scope in SCOPES:
            spans, counts[scope] = allowed_spans(scope, reference_frames[scope], candidate_frames[scope], requests,
                                                 problems)
            difference, steps, differing = compare_steps(f"{options.reference}/{scope}.evcd",
                                                         f"{options.candidate}/{scope}.evcd", spans)
            if difference:
                time, port, reference, candidate = difference
                problems.append(f"{scope}: first difference outside the changed answers at {time / 1000:.3f} ns, "
                                f"port {port}: release 1.4 {shown(reference)}, 1.4.1 {shown(candidate)}")
            elif steps == 0:
                problems.append(f"{scope}: no value change")
            else:
                changed = ", ".join(f"{port} {count}" for port, count in counts[scope].items())
                print(f"lockstep: {options.run}: {scope}: same at all {steps} time steps but {differing} "
                      f"in changed answers ({changed})")
    except (OSError, ValueError, KeyError) as error:
        print(f"lockstep: {options.run}: unreadable trace: {error}")
        return 1
    # The first difference of each level, then the first few problems with answers
    firsts = [problem for problem in problems if "first difference" in problem]
    others = [problem for problem in problems if "first difference" not in problem]
    for problem in firsts + others[:8]:
        print(f"lockstep: {options.run}: {problem}")
    if len(others) > 8:
        print(f"lockstep: {options.run}: {len(others) - 8} more problems with answers")
    answers = counts.get("rsp_top", {}).get("ring_out_data", 0)
    reads = sum(1 for request in requests if request[1:] == (0, 0x00))
    writes = sum(1 for request in requests if request[2] >> 7 and (request[1], request[2] & 0x7F) in READ_ONLY)
    print(f"lockstep: {options.run}: {answers} answers differ at ring_out, of {writes} writes to read-only "
          f"registers and {reads} ID reads sent")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
