#!/usr/bin/env python3
# ============================================================================
# check_flag.py : saturation events and the output saturated flag
# ============================================================================

import argparse
import sys

import cfr_model as model
import gen_cases


# ============================================================================
# Events of the saturating stream
# ============================================================================

def stream_events(fault, errors):
    twiddles = model.twiddle_table()
    case = gen_cases.build_case("a", "hann", twiddles)
    pairs, _, _, _, plan = gen_cases.saturating_stream(
        case["kernel"], case["gain"], case["settings"][0], 3)

    differences = []
    model.run_samples(pairs, case["settings"][0], case["gain"], [(0, case["kernel"])], 3,
                      differences=differences)
    for pair, component, target in plan:
        mask = model.saturation_mask(differences[pair], fault)
        expected = 0
        if target > 32767:
            expected = 1 << component
        elif target < -32768:
            expected = 1 << (4 + component)
        if mask != expected:
            errors.append("pair %d, component %d at %d: mask %02X, expected %02X"
                          % (pair, component, target, mask, expected))

    # At the ports the event is the edge at which out_data takes the pair
    ports = []
    model.run_ports(pairs, case["settings"][0], case["gain"], [(0, case["kernel"])], 3,
                    saturations=ports)
    edges = [edge for edge, mask in enumerate(ports) if mask]
    planned = [pair + model.LATENCY for pair, _, target in plan if not -32768 <= target <= 32767]
    if edges != planned:
        errors.append("saturated pairs leave at edges %s, expected %s" % (edges[:4], planned[:4]))
    return edges


# ============================================================================
# Flag rules
# ============================================================================

def flag(length, events=(), clears=(), resets=(), fault=None):
    return model.output_saturated_flag([k in events for k in range(length)],
                                       [k in clears for k in range(length)],
                                       [k in resets for k in range(length)], fault)


def expect(errors, case, values, expected):
    if values != expected:
        errors.append("%s: %s, expected %s" % (case, values, expected))


def rules(edges, fault, errors):
    event = edges[0]
    length = event + 40
    reads, flags = flag(length, events=edges[:1], fault=fault)

    # Set at the event's edge, sticky, and a read in that cycle sees it clear
    expect(errors, "set", flags[event - 1:event + 2], [0, 1, 1])
    expect(errors, "read in the event's cycle", reads[event:event + 2], [0, 1])
    expect(errors, "sticky", flags[-1], 1)

    # Cleared at the clearing edge, set again by a later event
    reads, flags = flag(length, events=(event, event + 9), clears=(event + 4,), fault=fault)
    expect(errors, "clear", flags[event + 3:event + 6], [1, 0, 0])
    expect(errors, "set after a clear", flags[event + 9], 1)

    # Set wins over a clear at the same edge
    reads, flags = flag(length, events=(event,), clears=(event,), fault=fault)
    expect(errors, "set and clear at one edge", flags[event], 1)

    # rst_n clears it, and nothing sets it during the reset
    reads, flags = flag(length, events=(event, event + 6), resets=range(event + 3, event + 8),
                        fault=fault)
    expect(errors, "rst_n", flags[event + 2:event + 9], [1, 0, 0, 0, 0, 0, 0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=["boundary", "clear_wins"])
    args = parser.parse_args()
    errors = []
    edges = stream_events(args.fault, errors)
    if edges:
        rules(edges, args.fault, errors)
    else:
        errors.append("the saturating stream gives no event")
    for error in errors[:10]:
        print("  " + error)
    if errors:
        print("FAIL  output saturated flag: %d errors" % len(errors))
        return 1
    print("PASS  output saturated flag: %d events, each rule" % len(edges))
    return 0


if __name__ == "__main__":
    sys.exit(main())
