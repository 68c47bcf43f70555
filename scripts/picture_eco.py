#!/usr/bin/env python3
"""Picture of the cells that a changed layout adds to its start layout.

Reads the COMPONENTS of both DEF files and draws, over an area of the
changed layout given in um, the outlines of its blocks and a square mark
for each cell that the start layout lacks (fill and decap cells aside):
red for flops, orange for the other cells named by the ECO (eco_guard_*),
blue for the buffers that its timing repair added. Each mark is MARK um
wide, far wider than the cell, so that it shows at the picture's scale.
Fails when the changed layout adds nothing or a DEF has no components.
Drawn with KLayout's Python module.
"""
import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

PLACED = re.compile(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')


def components(path):
    """name -> (master, x, y) in database units, and the DEF's units"""
    cells = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside and line.lstrip().startswith('- '):
                fields = line.split()
                found = PLACED.search(line)
                position = (int(found.group(1)), int(found.group(2))) if found else None
                cells[fields[1]] = (fields[2], position)
    if not cells or not units:
        sys.exit(f'picture: no components or units in {path}')
    return cells, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('changed')
    parser.add_argument('output')
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X1', 'Y1', 'X2', 'Y2'))
    parser.add_argument('--block', default='mxu_tile', help='master drawn as an outline')
    parser.add_argument('--block-size', nargs=2, type=float, required=True, metavar=('W', 'H'))
    parser.add_argument('--mark', type=float, default=1.2)
    parser.add_argument('--width', type=int, default=640)
    args = parser.parse_args()

    start, _ = components(args.start)
    changed, units = components(args.changed)
    added = {name: entry for name, entry in changed.items()
             if name not in start and 'FILL' not in entry[0] and 'DECAP' not in entry[0]}
    if not added:
        sys.exit('picture: the changed layout adds no cell')

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('picture')
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(
        ('area', 'block', 'flop', 'gate', 'buffer'), start=1)}
    um = lambda value: int(round(value / layout.dbu))
    x1, y1, x2, y2 = args.area
    top.shapes(layers['area']).insert(kdb.Box(um(x1), um(y1), um(x2), um(y2)))
    width, height = args.block_size
    blocks = 0
    for name, (master, position) in changed.items():
        if master == args.block and position:
            x, y = position[0] / units, position[1] / units
            top.shapes(layers['block']).insert(kdb.Box(um(x), um(y), um(x + width), um(y + height)))
            blocks += 1
    counts = {'flop': 0, 'gate': 0, 'buffer': 0}
    half = args.mark / 2
    for name, (master, position) in added.items():
        if position is None:
            sys.exit(f'picture: added cell {name} is not placed')
        if master.startswith(('SDF', 'DFF')):
            kind = 'flop'
        elif name.startswith('eco_guard_'):
            kind = 'gate'
        else:
            kind = 'buffer'
        counts[kind] += 1
        x, y = position[0] / units, position[1] / units
        top.shapes(layers[kind]).insert(kdb.Box(um(x - half), um(y - half), um(x + half), um(y + half)))

    view = klay.LayoutView()
    index = view.load_layout_from(layout) if hasattr(view, 'load_layout_from') else None
    if index is None:
        view.show_layout(layout, False)
    colours = {'area': (0x202020, 0x202020, 0), 'block': (0x7090b0, 0x2a3440, 1),
               'buffer': (0x40a0ff, 0x40a0ff, 0), 'gate': (0xffa020, 0xffa020, 0), 'flop': (0xff3030, 0xff3030, 0)}
    for kind in ('area', 'block', 'buffer', 'gate', 'flop'):
        properties = klay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(layers[kind]).layer}/0@1'
        frame, fill, pattern = colours[kind]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.max_hier()
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    height_px = int(round(args.width * (y2 - y1) / (x2 - x1)))
    view.save_image(args.output, args.width, height_px)
    print(f"picture: {blocks} blocks, {counts['flop']} flops, {counts['gate']} gates and "
          f"{counts['buffer']} repair buffers added, drawn to {args.output}")


if __name__ == '__main__':
    main()
