"""Global-route overflow of the top by region of its floorplan."""
import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: congestion_regions.py CONGESTION_REPORT FLOORPLAN_LOG")
        return 2
    report, floorplan = sys.argv[1:]
    log = open(floorplan).read()
    die = re.search(r"^die ([\d.]+) x ([\d.]+) um, partitions [\d.]+ x [\d.]+ um, logic band ([\d.]+) um", log, re.M)
    centre = re.search(r"centre column ([\d.]+) to ([\d.]+) um", log)
    if not die or not centre:
        print(f"FAIL regions: no outline or centre column in {floorplan}")
        return 1

    # Plan's margins: 4.05 um core margin, 84 um SRAM band along the north edge
    height = float(die.group(2))
    sram_y = height - 4.05 - 84.0
    band_y = sram_y - float(die.group(3))
    centre_x0, centre_x1 = float(centre.group(1)), float(centre.group(2))

    text = open(report).read()
    items = re.findall(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                       r"bbox = \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not items:
        print(f"FAIL regions: no entry of {report} could be read")
        return 1
    cells = collections.Counter()
    lacking = collections.Counter()
    for _, capacity, usage, x, y in items:
        x, y = float(x), float(y)
        band = "SRAM band" if y >= sram_y else "logic band" if y >= band_y else "partition row"
        column = "centre column" if centre_x0 <= x <= centre_x1 else "beside the centre"
        cells[(band, column)] += 1
        lacking[(band, column)] += int(usage) - int(capacity)

    print(f"{'region':<36} {'gcells':>8} {'tracks lacking':>15}")
    for band in ("SRAM band", "logic band", "partition row"):
        for column in ("beside the centre", "centre column"):
            key = (band, column)
            print(f"{band + ', ' + column:<36} {cells[key]:>8} {lacking[key]:>15}")
    print(f"{'all':<36} {sum(cells.values()):>8} {sum(lacking.values()):>15}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
