#!/usr/bin/env python3
"""Feed points of the top's supply grid under the feed pads, as TOML for the sign-off configuration."""

import argparse

DIE_UM = 245.97
PAD_PITCH_UM = 40.0
PAD_SIZE_UM = 16.0
POINT_UM = 1.6
STRAP_PITCH_UM = 8.0
STRAP_CENTRE_UM = {"VDD": -1.8, "VSS": 1.8}
STRAP_SPAN_UM = (0.531, 245.439)


def pad_centres():
    centre = DIE_UM / 2
    steps = int(centre // PAD_PITCH_UM)
    return [centre + PAD_PITCH_UM * step for step in range(-steps, steps + 1)]


def points(net):
    centres = pad_centres()
    reach = PAD_SIZE_UM / 2 - POINT_UM / 2
    # the straps' ends, along y
    low, high = STRAP_SPAN_UM[0] + POINT_UM / 2, STRAP_SPAN_UM[1] - POINT_UM / 2
    result = []
    for row, pad_y in enumerate(centres):
        # VDD and VSS alternate by row, VDD on the south row
        if (row % 2 == 0) != (net == "VDD"):
            continue
        for pad_x in centres:
            for strap in range(-2, 3):
                x = pad_x + STRAP_CENTRE_UM[net] + STRAP_PITCH_UM * strap
                if abs(x - pad_x) > reach or not POINT_UM / 2 <= x <= DIE_UM - POINT_UM / 2:
                    continue
                for step in range(-4, 5):
                    y = pad_y + 1.75 * step
                    if abs(y - pad_y) <= reach and low <= y <= high:
                        result.append((round(x, 3), round(y, 3)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x}, {y}]' for x, y in points(net)]
        lines = [", ".join(entries[index:index + 6]) for index in range(0, len(entries), 6)]
        print(f"sources.{net} = [" + ",\n               ".join(lines) + "]")


if __name__ == "__main__":
    main()
