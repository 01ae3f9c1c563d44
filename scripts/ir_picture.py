# ==============================================================================
# ir_picture.py
# Drop map and worst point of one rail
# ==============================================================================

import csv
import os
import re

import pya

rail = os.environ["RAIL"]
supply_v = float(os.environ["SUPPLY"])
voltage_file = os.environ["VOLTAGE"]
png_file = os.environ["PNG"]

# Die outline from the block abstract, origin at 0,0
with open(os.environ["LEF"]) as lef:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read(), re.M)
die_width, die_height = float(size.group(1)), float(size.group(2))

# ------------------------------------------------------------------------------
# Drop at every rail node
# ------------------------------------------------------------------------------

# VDD drops below the supply and VSS rises above ground.
nodes = []
with open(voltage_file) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        drop = supply_v - volts if supply_v > 0 else volts
        nodes.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"]))
if not nodes:
    raise RuntimeError(f"no nodes in {voltage_file}")

worst_drop, worst_x, worst_y, worst_instance = max(nodes)
nominal_v = float(os.environ["NOMINAL"])
print(f"{rail} nodes {len(nodes)}")
print(f"{rail} worst drop {worst_drop * 1e3:.2f} mV, {100 * worst_drop / nominal_v:.2f}% of {nominal_v} V, "
      f"at ({worst_x:.2f}, {worst_y:.2f}) um, {worst_instance}")

# Next worst instances, one node each
listed = {worst_instance}
for drop, x, y, instance in sorted(nodes, reverse=True):
    if len(listed) > 5:
        break
    if instance not in listed:
        listed.add(instance)
        print(f"{rail} next {drop * 1e3:.2f} mV at ({x:.2f}, {y:.2f}) um, {instance}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Each 1 um bin shows its largest drop on a scale from 0 to SCALE_MV. Bins
# without a standard-cell rail node, such as the macros, stay grey.
scale_v = float(os.environ["SCALE_MV"]) / 1e3
pixels_per_um = 3
bin_um = 1.0
margin = 12
bar_width = 16
columns = int(die_width / bin_um) + 1
rows = int(die_height / bin_um) + 1
largest = {}
for drop, x, y, _ in nodes:
    key = (int(x / bin_um), int(y / bin_um))
    if drop > largest.get(key, -1.0):
        largest[key] = drop

stops = [(0.0, (48, 18, 59)), (0.25, (50, 130, 230)), (0.5, (40, 200, 120)),
         (0.75, (240, 200, 40)), (1.0, (200, 30, 20))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0


width_px = round(die_width * pixels_per_um)
height_px = round(die_height * pixels_per_um)
image = pya.QImage(width_px + 3 * margin + bar_width, height_px + 2 * margin, pya.QImage.Format_RGB32)
image.fill(0xffffff)


def to_pixel(x_um, y_um):
    return margin + round(x_um * pixels_per_um), margin + height_px - round(y_um * pixels_per_um)


bin_px = round(bin_um * pixels_per_um)
for column in range(columns):
    for row in range(rows):
        value = largest.get((column, row))
        rgb = 0xd8d8d8 if value is None else colour(value / scale_v)
        left, top = to_pixel(column * bin_um, (row + 1) * bin_um)
        for px in range(left, min(left + bin_px, margin + width_px)):
            for py in range(max(top, margin), top + bin_px):
                image.setPixel(px, py, rgb)

# Colour bar, 0 at the bottom and SCALE_MV at the top
bar_left = 2 * margin + width_px
for py in range(height_px):
    rgb = colour(1.0 - py / (height_px - 1))
    for px in range(bar_left, bar_left + bar_width):
        image.setPixel(px, margin + py, rgb)

def pen(width):
    line = pya.QPen()
    line.setColor(pya.QColor(0, 0, 0))
    line.setWidth(width)
    return line


painter = pya.QPainter(image)
painter.setPen(pen(1))
painter.drawRect(margin, margin, width_px, height_px)
painter.drawRect(bar_left, margin, bar_width, height_px)

# Worst node
centre_x, centre_y = to_pixel(worst_x, worst_y)
painter.setPen(pen(2))
painter.drawEllipse(centre_x - 9, centre_y - 9, 18, 18)
painter.drawLine(centre_x - 14, centre_y, centre_x + 14, centre_y)
painter.drawLine(centre_x, centre_y - 14, centre_x, centre_y + 14)
painter.end()

image.save(png_file, "PNG")
print(f"{rail} picture {png_file}, {os.path.getsize(png_file)} bytes")
