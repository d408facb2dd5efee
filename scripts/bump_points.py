#!/usr/bin/env python3
"""Print the [power] section of signoff/holdenite_scu.toml: the slow corner,
and points on the M9 straps under each bump pad as the rails' sources."""

# M9 straps (flow/top/pdn.tcl): 2 um wide, 1 um apart, 6 um pitch, VSS
# centres from 2.0 um, VDD from 5.0 um
STRAP_PITCH = 6.0
STRAP_FIRST = {"VDD": 5.0, "VSS": 2.0}
DIE_WIDTH = 517.056

# Bumps every 50.4 um across and 50 um up, each rail's
# bumps 22 um east of the other's, on 20 um pads
BUMP_PITCH_X = 50.4
BUMP_FIRST_X = {"VDD": 5.2, "VSS": 27.2}
BUMP_ROWS = [25.0 + 50.0 * row for row in range(7)]
BUMP_COLUMNS = 10
PAD = 20.0

# A pad lands on every strap of its rail under it; three points a strap
POINT_OFFSETS = (-PAD * 3 / 8, 0.0, PAD * 3 / 8)


def strap_centres(rail):
    centres = []
    x = STRAP_FIRST[rail]
    while x < DIE_WIDTH:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


def points(rail):
    found = []
    straps = strap_centres(rail)
    for column in range(BUMP_COLUMNS):
        bump_x = BUMP_FIRST_X[rail] + column * BUMP_PITCH_X
        under = [x for x in straps if abs(x - bump_x) <= PAD / 2]
        for bump_y in BUMP_ROWS:
            for x in under:
                for offset in POINT_OFFSETS:
                    found.append((x, bump_y + offset))
    return found


def main():
    print("# Written by scripts/bump_points.py: bumps every 50.4 x 50 um on 20 um pads,")
    print("# each taken as three points on every M9 strap of its rail under the pad")
    print("[power]")
    print("# drop judged at SS, as a share of its 0.63 V")
    print('corner = "SS"')
    for rail in ("VDD", "VSS"):
        entries = [f'["M9", {x:.1f}, {y:.1f}]' for x, y in points(rail)]
        print(f"sources.{rail} = [")
        for start in range(0, len(entries), 6):
            print("  " + ", ".join(entries[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
