#!/usr/bin/env python3
"""Four-state run of the RTL through both resets and each reset alone, with no unknown control output."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulation  # noqa: E402
from simulation import Failed, require  # noqa: E402

HERE = Path(__file__).resolve().parent
PHASES = ("both", "smp", "sys")
MINIMUM_CYCLES = 250
STATUS_PACKETS = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulation command")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="an RTL file to swap for a copy")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    replace = dict(item.split("=", 1) for item in args.replace)
    description = "the RTL" + "".join(f", with {name} from {copy}" for name, copy in replace.items())
    files = [*simulation.cell_files(), *map(require, simulation.SRAM_MODELS), *simulation.rtl_files(replace),
             require(HERE / "reset_tb.sv")]
    status, log = simulation.run(args.simulate, "reset_tb", files, args.out, timeout=args.timeout)

    # The bench's own lines
    phases = {}
    notes = []
    ended = False
    for line in log.splitlines():
        if not line.startswith("reset:"):
            continue
        if match := re.fullmatch(r"reset: phase (\w+) cycles (\d+) words (\d+) status (\d+) unknown (\d+)", line):
            phases[match[1]] = {"cycles": int(match[2]), "words": int(match[3]), "status": int(match[4]),
                                "unknown": int(match[5])}
        elif line == "reset: end":
            ended = True
        elif re.fullmatch(r"reset: (unknown \w+ at [\d.]+ ns|host_rx_ready stayed low) in phase \w+", line):
            notes.append(line)
        else:
            raise Failed(f"unparsed line: {line}")
    if status != 0 or not ended:
        tail = "\n".join(line for line in log.splitlines() if "warning" not in line)[-2000:]
        raise Failed(f"simulation exited {status} {'at its end' if ended else 'before its end'}:\n{tail}")

    errors = []
    print(f"{'phase':6}{'cycles':>8}{'words':>7}{'status':>8}{'unknown':>9}")
    for phase in PHASES:
        if phase not in phases:
            errors.append(f"phase {phase} has no report")
            continue
        figures = phases[phase]
        print(f"{phase:6}{figures['cycles']:>8}{figures['words']:>7}{figures['status']:>8}{figures['unknown']:>9}")
        if figures["unknown"]:
            errors.append(f"phase {phase}: {figures['unknown']} unknown samples of the control outputs")
        if figures["cycles"] < MINIMUM_CYCLES:
            errors.append(f"phase {phase}: {figures['cycles']} clk_sys cycles, fewer than {MINIMUM_CYCLES}")
        if figures["status"] < STATUS_PACKETS:
            errors.append(f"phase {phase}: {figures['status']} status packets, expected {STATUS_PACKETS}")
    for note in notes:
        print(note)
    if errors:
        for error in errors:
            print(f"reset: {error}")
        print(f"reset states: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''} on {description}")
        return 1
    print(f"reset states: pass, no unknown control output in {len(PHASES)} phases on {description}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"reset states: FAIL, {error}")
        sys.exit(1)
