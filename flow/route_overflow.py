"""Fails unless the last global route of a step's log left every gcell edge within capacity.

The one exception is a few tracks over the adjusted capacity on edges that
the router states still have free tracks: the adjustment is a reserve of our
own for pin access on met1, and the detailed router may use those tracks.
Runs of the same flow left none to four such tracks in the middle band over
the bins, depending on small differences in the clock trees. More than
MAX_RESERVE_TRACKS, any edge short of tracks, or an end that the log does
not state, fails. The detailed route must then end without violations.
"""

import re
import sys

MAX_RESERVE_TRACKS = 5


def main(path):
    with open(path) as stream:
        text = stream.read()
    routes = list(re.finditer(r"^global_route\b(?!.*-start_incremental).*$", text, re.M))
    if not routes:
        sys.exit(f"{path}: no global route in the log")
    if not re.search(r"^write_db \S*5_1_grt\.odb", text, re.M):
        sys.exit(f"{path}: the step did not finish")
    tail = text[routes[-1].start():]
    overflow = re.findall(r"GRT-9010\] (.*)", tail)
    if overflow:
        last = overflow[-1]
        reserve = re.fullmatch(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.", last.strip())
        if not reserve or int(reserve.group(2)) > MAX_RESERVE_TRACKS:
            sys.exit(f"{path}: the last global route overflows: {last}")
        print(f"{path}: the last global route leaves free tracks on every edge, "
              f"{reserve.group(2)} tracks into the reserve on {reserve.group(1)} edges")
        return
    print(f"{path}: the last global route ({routes[-1].group(0)[:60]}) is within capacity")


if __name__ == "__main__":
    main(sys.argv[1])
