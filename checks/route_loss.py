"""Setup slack that detailed routing took from the global routes, end by end."""
import statistics
import sys
from pathlib import Path


def read(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["end", "start", "slack"]:
        sys.exit(f"route-loss: FAIL {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 3:
            sys.exit(f"route-loss: FAIL unread line {number} of {path}")
        slacks[words[0]] = (words[1], float(words[2]))
    if not slacks:
        sys.exit(f"route-loss: FAIL no ends in {path}")
    return slacks


def main():
    global_path, count = sys.argv[1], int(sys.argv[2])
    routed = {Path(path).stem.removeprefix("route_loss_"): read(path) for path in sys.argv[3:]}
    before = read(global_path)
    worst = sorted(before, key=lambda end: before[end][1])[:count]
    print(f"the {count} worst setup ends of func mode at SS on the global routes, "
          f"{before[worst[0]][1]:+.1f} to {before[worst[-1]][1]:+.1f} ps")
    print(f"{'routed stage':16} {'mean':>7} {'median':>7} {'90%':>7} {'most':>7} {'gained most':>12} {'WNS':>8}")
    for stage, slacks in routed.items():
        missing = [end for end in worst if end not in slacks]
        if missing:
            sys.exit(f"route-loss: FAIL {len(missing)} ends not timed in {stage}, first {missing[0]}")
        losses = sorted(before[end][1] - slacks[end][1] for end in worst)
        print(f"{stage:16} {statistics.mean(losses):7.1f} {statistics.median(losses):7.1f} "
              f"{losses[int(0.9 * (len(losses) - 1))]:7.1f} {losses[-1]:7.1f} {-losses[0]:12.1f} "
              f"{min(slack for _, slack in slacks.values()):+8.1f}")
        for end in sorted(worst, key=lambda end: before[end][1] - slacks[end][1], reverse=True)[:5]:
            print(f"    {before[end][1] - slacks[end][1]:6.1f}  {before[end][1]:+7.1f} -> {slacks[end][1]:+7.1f}  "
                  f"{before[end][0]} -> {end}")
        # the same from the routed side: the worst routed ends and what they had on the global routes
        routed_worst = [end for end in sorted(slacks, key=lambda end: slacks[end][1]) if end in before][:count]
        losses = sorted(before[end][1] - slacks[end][1] for end in routed_worst)
        print(f"{'  worst routed':16} {statistics.mean(losses):7.1f} {statistics.median(losses):7.1f} "
              f"{losses[int(0.9 * (len(losses) - 1))]:7.1f} {losses[-1]:7.1f} {-losses[0]:12.1f}")


main()
