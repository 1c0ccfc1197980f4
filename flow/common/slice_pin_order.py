#!/usr/bin/env python3
# ============================================================================
# slice_pin_order.py : writes the slice's spine-edge pin order
# ============================================================================
"""Write flow/common/slice_pin_order.txt, one port bit per line, south to north.

The two lower byte lanes of the frame buffer sit in the south half of the
slice and the two upper lanes in the north half, so ig_data and eg_data are
grouped by lane at the matching ends of the edge. Each lane carries its scan
chain. The clock, the resets and the test controls sit at the middle of the
edge, where the row's clock tap is, with the op and response buses on either
side of them.
"""

import argparse
import pathlib

LANE_BYTES = 8


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def lane(index):
    """Ingress and egress bytes of one lane, interleaved byte by byte."""
    pins = []
    for byte in range(index * LANE_BYTES, (index + 1) * LANE_BYTES):
        pins += [f"ig_data[{8 * byte + bit}]" for bit in range(8)]
        pins += [f"eg_data[{8 * byte + bit}]" for bit in range(8)]
    return pins


def groups():
    chain = lambda index: [f"scan_in[{index}]", f"scan_out[{index}]"]
    return [
        ("lane 0 and scan chain 0", chain(0) + lane(0)),
        ("lane 1 and scan chain 1", chain(1) + lane(1)),
        ("ingress control",
         ["ig_valid", "ig_sop", "ig_eop"] + bits("ig_bytes", 6) + bits("ig_slot", 2) + ["ig_credit"]),
        ("op",
         ["op_valid", "op_reject", "op_credit"] + bits("op_code", 4) + bits("op_tag", 5)
         + bits("op_slot", 2) + bits("op_size", 2) + bits("op_offset", 16) + bits("op_wdata", 64)),
        ("clocks, resets and test controls",
         ["scan_en", "test_mode", "rst_n", "clk", "ring_clk", "ring_rst_n"] + bits("slice_id", 3)),
        ("response",
         ["rsp_valid", "rsp_ready"] + bits("rsp_tag", 5) + bits("rsp_status", 3) + bits("rsp_rdata", 64)),
        ("egress control",
         ["eg_valid", "eg_ready", "eg_sop", "eg_eop", "eg_skip"] + bits("eg_bytes", 6) + bits("eg_slot", 2)),
        ("slot reports", ["rdy_valid"] + bits("rdy_slot", 2) + ["free_valid"] + bits("free_slot", 2)),
        ("control ring and scan chain 4",
         ["ring_in_valid"] + bits("ring_in_data", 8) + ["ring_out_valid"] + bits("ring_out_data", 8)
         + chain(4)),
        ("lane 2 and scan chain 2", lane(2) + chain(2)),
        ("lane 3 and scan chain 3", lane(3) + chain(3)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    rule = "# " + "=" * 76
    lines = [rule, f"# {args.output.name} : spine-edge port order of pre_slice, south to north", rule]
    seen = set()
    for title, pins in groups():
        lines += ["", f"# {title}"]
        for pin in pins:
            if pin in seen:
                raise SystemExit(f"{pin} is listed twice")
            seen.add(pin)
            lines.append(pin)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
