"""Check that a patched register port differs from the frozen one only by the ID lines."""

import argparse
import difflib
import sys

STATUS_LINE = "      read_value[0] = status;\n"


def id_lines(value):
    return [
        "  localparam logic [7:0] ID_ADDR = 8'h52;\n",
        f"  localparam logic [15:0] ID_VALUE = 16'h{value:04x};\n",
        "    end else if (cfg_addr == ID_ADDR) begin\n",
        "      read_value = ID_VALUE;\n",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the frozen RTL")
    parser.add_argument("--patched", required=True, help="the patched copy")
    parser.add_argument("--id", required=True, type=lambda text: int(text, 0), help="the grade's ID value")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.patched) as handle:
        patched = handle.readlines()

    removed = []
    added = []
    matcher = difflib.SequenceMatcher(None, base, patched, autojunk=False)
    for tag, base_start, base_end, patched_start, patched_end in matcher.get_opcodes():
        removed += [(index + 1, base[index]) for index in range(base_start, base_end) if tag in ("replace", "delete")]
        added += [(index + 1, patched[index]) for index in range(patched_start, patched_end) if tag in ("replace", "insert")]

    expected = id_lines(args.id)
    faults = [f"line {number} of {args.base} removed: {text.rstrip()}" for number, text in removed]
    if [text for _, text in added] != expected:
        faults += [f"line {number} of {args.patched} added: {text.rstrip()}" for number, text in added]
        faults.append(f"expected exactly these {len(expected)} added lines: "
                      + " | ".join(text.strip() for text in expected))
    else:
        branch = added[2][0] - 1
        if patched[branch - 1] != STATUS_LINE:
            faults.append(f"the ID branch at line {branch + 1} does not follow the STATUS branch")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL check-metal-patch: {args.patched} differs from {args.base} in more than the ID lines "
              f"of ID 0x{args.id:04x}")
        return 1
    print(f"PASS check-metal-patch: {args.patched} differs from {args.base} only by the {len(expected)} "
          f"ID lines, ID 0x{args.id:04x} at 0x52")
    return 0


if __name__ == "__main__":
    sys.exit(main())
