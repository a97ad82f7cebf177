#!/usr/bin/env python3
# Mutant copies for the equivalence proofs

import argparse
import pathlib
import sys

# Each copy is (source, module name of the copy, edits). An edit names a line, the text that the
# line must hold, and its replacement (None deletes the line).
SYNC_UNRESET = (
    "rtl/agc_sync.sv",
    "agc_sync_mutant",
    [
        (18, "sync_stage2 <= '0;", None),
        (21, "sync_stage2 <= sync_stage1;", None),
        (23, "end", "end\n\n  always_ff @(posedge clk) begin\n    sync_stage2 <= sync_stage1;\n  end"),
    ],
)

PORT_EDITS = [
    (147, "agc_sync u_request_sync (", "agc_sync_mutant u_request_sync ("),
]

# Losing the hold term of ack_level makes the request synchronizer's reset visible
PORT_BROKEN = [
    (183, "ack_level <= access_done | (ack_level & request_seen);", "ack_level <= access_done;"),
]

SEARCH_EDITS = [
    (39, ".enable      (start | searching),", ".enable      (1'b1 | searching),"),
]

# A threshold that also takes equal powers changes the notch list
SEARCH_BROKEN = [
    (48, "& (power_mid > threshold);", "& (power_mid >= threshold);"),
]

TRANSFORM_OPEN = [
    (112, ".enable      (start | busy | (settle_count != 4'd0)),", ".enable      (1'b1),"),
]

SETTLE_STUCK = [
    (102, "end else if (settle_count != 4'd0) begin", "end else if (!(settle_count != 4'd0)) begin"),
]

# Owning the wrong buffer hands the transform's writes to the capture's memories
TRANSFORM_BROKEN = [
    (129, "buffer_owned <= frame_buffer ? 2'b10 : 2'b01;", "buffer_owned <= frame_buffer ? 2'b01 : 2'b10;"),
]

# A frame that ends during a transform restarts it
SETTLE_BROKEN = [
    (92, "assign start = frame_done & ~busy;", "assign start = frame_done;"),
]

# The decision unit's fast_in_end keeps its value through a reset
END_STEP_UNRESET = [
    (259, "fast_in_end <= 1'b0;", None),
]

# A first start step that loads the wrong initial code
END_STEP_BROKEN = [
    (155, "start_code = cfg_gain_init;", "start_code = cfg_gain_init ^ 6'd1;"),
]

MUTANTS = {
    "28": [SYNC_UNRESET, ("rtl/agc_reg_port.sv", "agc_reg_port_mutant", PORT_EDITS)],
    "28_broken": [SYNC_UNRESET, ("rtl/agc_reg_port.sv", "agc_reg_port_mutant", PORT_EDITS + PORT_BROKEN)],
    "100": [("rtl/agc_blocker_search.sv", "agc_blocker_search_mutant", SEARCH_EDITS)],
    "100_broken": [("rtl/agc_blocker_search.sv", "agc_blocker_search_mutant", SEARCH_EDITS + SEARCH_BROKEN)],
    "27": [("rtl/agc_fft.sv", "agc_fft_mutant", TRANSFORM_OPEN)],
    "27_broken": [("rtl/agc_fft.sv", "agc_fft_mutant", TRANSFORM_OPEN + TRANSFORM_BROKEN)],
    "90": [("rtl/agc_fft.sv", "agc_fft_mutant", SETTLE_STUCK)],
    "90_broken": [("rtl/agc_fft.sv", "agc_fft_mutant", SETTLE_STUCK + SETTLE_BROKEN)],
    "32": [("rtl/agc_decision.sv", "agc_decision_mutant", END_STEP_UNRESET)],
    "32_broken": [("rtl/agc_decision.sv", "agc_decision_mutant", END_STEP_UNRESET + END_STEP_BROKEN)],
}


def make_copy(root, source, module, edits, out_dir):
    lines = (root / source).read_text().split("\n")

    # rename the module
    headers = [k for k, line in enumerate(lines) if line.startswith("module ")]
    if len(headers) != 1:
        sys.exit(f"make_mutant: {source} holds {len(headers)} module headers, expected 1")
    original = lines[headers[0]].split()[1]
    lines[headers[0]] = lines[headers[0]].replace(original, module, 1)

    # apply the edits, each only on the text it expects
    for number, text, replacement in edits:
        line = lines[number - 1]
        if line.strip() != text:
            sys.exit(f"make_mutant: {source} line {number} holds '{line.strip()}', expected '{text}'")
        lines[number - 1] = None if replacement is None else line.replace(text, replacement)
        print(f"make_mutant: {source} line {number}: '{text}' -> "
              f"{'deleted' if replacement is None else repr(replacement)}")

    target = out_dir / f"{module}.sv"
    target.write_text("\n".join(line for line in lines if line is not None))
    print(f"make_mutant: {target} written as module {module}")


def main():
    parser = argparse.ArgumentParser(description="Write the RTL copies of one mutant")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."),
                        help="repository root that holds rtl/")
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    for source, module, edits in MUTANTS[args.mutant]:
        make_copy(args.root, source, module, edits, args.out_dir)


if __name__ == "__main__":
    main()
