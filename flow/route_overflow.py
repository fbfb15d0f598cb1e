"""Fails unless the last global route of a step's log left every gcell edge within capacity."""

import re
import sys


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
        sys.exit(f"{path}: the last global route overflows: {overflow[-1]}")
    print(f"{path}: the last global route ({routes[-1].group(0)[:60]}) is within capacity")


if __name__ == "__main__":
    main(sys.argv[1])
