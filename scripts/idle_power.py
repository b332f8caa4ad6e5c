#!/usr/bin/env python3
"""Idle against full-load standard-cell power"""

import sys

IDLE_LIMIT_PCT = 15.0


def fail(message):
    print(f"idle power: {message}")
    print("IDLE POWER FAIL")
    sys.exit(1)


def read_figure(path):
    try:
        text = open(path).read().split()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(text) != 1:
        fail(f"{path} does not hold one figure")
    try:
        value = float(text[0])
    except ValueError:
        fail(f"{path} holds '{text[0]}', not a figure")
    if value <= 0.0:
        fail(f"{path} gives {value} mW, which no run can draw")
    return value


def main():
    if len(sys.argv) != 3:
        fail("usage: idle_power.py LOAD_FIGURE IDLE_FIGURE")
    load = read_figure(sys.argv[1])
    idle = read_figure(sys.argv[2])
    share = 100.0 * idle / load
    print(f"idle power: full load {load:.4f} mW, idle {idle:.4f} mW of standard cells, {share:.1f} %")
    if share > IDLE_LIMIT_PCT:
        print(f"idle power: {share:.1f} % is over {IDLE_LIMIT_PCT:.0f} %")
        print("IDLE POWER FAIL")
        sys.exit(1)
    print(f"idle power: {share:.1f} % is within {IDLE_LIMIT_PCT:.0f} %")
    print("IDLE POWER PASS")


if __name__ == "__main__":
    main()
