#!/usr/bin/env python3
"""Write the functional constraints of one speed grade from constraints/func.sdc.in.

The clk_core period in ps is the only input. The divided and forwarded clocks run at two and
four core periods, setup uncertainty is 3% of each clock's period, and the bounds on the pclk
crossings, the asynchronous resets and scan_in are one core period. pclk, hold uncertainty,
derates and the port budgets are the same at every grade.
"""

import argparse
import pathlib
import re
import sys

SETUP_SHARE = 0.03


def figure(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text


def render(template, period_ps):
    values = {
        "CORE_PERIOD": period_ps,
        "CORE_SETUP": SETUP_SHARE * period_ps,
        "DIV2_SETUP": SETUP_SHARE * 2 * period_ps,
        "DIV4_SETUP": SETUP_SHARE * 4 * period_ps,
    }
    used = set(re.findall(r"@([A-Z0-9_]+)@", template))
    unknown = used - values.keys()
    if unknown:
        raise SystemExit(f"grade: unknown fields in the template: {sorted(unknown)}")
    unused = values.keys() - used
    if unused:
        raise SystemExit(f"grade: fields missing from the template: {sorted(unused)}")
    return re.sub(r"@([A-Z0-9_]+)@", lambda match: figure(values[match.group(1)]), template)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("period_ps", type=float, help="clk_core period in ps")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--template", type=pathlib.Path,
                        default=pathlib.Path(__file__).with_name("func.sdc.in"))
    args = parser.parse_args()
    if not 100.0 <= args.period_ps <= 10000.0:
        sys.exit(f"grade: a clk_core period of {args.period_ps} ps is out of range")
    args.output.write_text(render(args.template.read_text(), args.period_ps))


if __name__ == "__main__":
    main()
