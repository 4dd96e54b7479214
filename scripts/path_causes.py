#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path

ROW = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)')
CLOCK_PIN = re.compile(r'/(CLK|clk|rclk|wclk)$')

# A path's miss is put down to the cause that takes most from it: the clock where the launch clock arrives
# later than the capture clock by more than SKEW_PS, the wire where nets carry more than WIRE_SHARE of the data
# path, regular Vt where RVT cells carry more than RVT_SHARE of the cell delay, and the data path otherwise.
SKEW_PS = 20.0
WIRE_SHARE = 0.25
RVT_SHARE = 0.30


def vt_of(cell):
    for suffix, name in (('_SL', 'SLVT'), ('_L', 'LVT'), ('_R', 'RVT')):
        if cell.endswith(suffix):
            return name
    return 'macro'


def unit_of(pin):
    name = pin.split('/')[0]
    parts = name.split('.')
    if parts[0].startswith('u_lanes') and len(parts) > 1:
        return 'u_lanes.' + re.sub(r'\[\d+\]', '[n]', parts[1])
    if len(parts) > 2:
        return '.'.join(parts[:2])
    return parts[0] if len(parts) > 1 else 'ports'


def parse(report):
    for block in report.read_text().split('Startpoint: ')[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith('Endpoint: '))
        slack_line = next((line for line in lines if 'slack (' in line), None)
        if slack_line is None:
            raise SystemExit(f'no slack for {start} -> {end}')
        slack = float(slack_line.split()[0])
        arrival_index = next(index for index, line in enumerate(lines) if 'data arrival time' in line)
        rows = []
        for line in lines[:arrival_index]:
            match = ROW.match(line)
            if match:
                increment, time, _, pin, cell = match.groups()
                rows.append((float(increment), float(time), pin, cell))

        # Launch: the clock network up to the start point's clock pin, then the data path. A port starts at 0.
        launch = 0.0
        data_start = 0
        for index, (_, time, pin, _) in enumerate(rows):
            if CLOCK_PIN.search(pin) and pin.split('/')[0] == start:
                launch = time
                data_start = index
        data_rows = rows[data_start:]
        data = (data_rows[-1][1] - launch) if data_rows else 0.0

        # A row on the same instance as the row above is a cell arc, and one on a new instance is a net.
        wire = 0.0
        cells = defaultdict(float)
        for previous, row in zip(data_rows, data_rows[1:]):
            increment, _, pin, cell = row
            if pin.split('/')[0] == previous[2].split('/')[0]:
                cells[vt_of(cell)] += increment
            else:
                wire += increment

        # Capture: the clock network after the arrival line, up to the end point's clock pin.
        # The pessimism that both clocks share comes back as credit, so it is taken off the capture arrival.
        capture = None
        edge = None
        for line in lines[arrival_index + 1:]:
            found = re.search(r'clock \S+ \((rise|fall) edge\)', line)
            if found and edge is None:
                edge = float(line.split()[1])
            match = ROW.match(line)
            if edge is not None and match and CLOCK_PIN.search(match.group(4)) and match.group(4).split('/')[0] == end:
                capture = float(match.group(2)) - edge
            if capture is not None and 'clock reconvergence pessimism' in line:
                capture += float(line.split()[0])
        yield dict(slack=slack, start=start, end=end, launch=launch, capture=capture, data=data, wire=wire,
                   cells=dict(cells), unit=unit_of(end))


def cause_of(path):
    skew = path['launch'] - path['capture'] if path['capture'] is not None else 0.0
    cell_total = sum(path['cells'].values()) or 1.0
    if skew > SKEW_PS:
        return 'clock'
    if path['data'] > 0 and path['wire'] / path['data'] > WIRE_SHARE:
        return 'wire'
    if path['cells'].get('RVT', 0.0) / cell_total > RVT_SHARE:
        return 'Vt'
    return 'data path'


def main():
    parser = argparse.ArgumentParser(description='Sorts the worst setup paths of a report by unit and by cause.')
    parser.add_argument('report', type=Path)
    parser.add_argument('--count', type=int, default=100)
    parser.add_argument('--period', type=float, required=True, help='clock period in ps')
    arguments = parser.parse_args()

    paths = sorted(parse(arguments.report), key=lambda path: path['slack'])[:arguments.count]
    if not paths:
        raise SystemExit(f'no path in {arguments.report}')
    print(f'{len(paths)} worst setup paths at the slow corner, period {arguments.period:.0f} ps, '
          f'slack {paths[0]["slack"]:.1f} to {paths[-1]["slack"]:.1f} ps')
    print()
    print('slack  data   launch capture skew  wire  RVT  LVT  SLVT  cause      unit               end point')
    for path in paths:
        if path['capture'] is None:
            capture = skew = '     -'
        else:
            capture = f'{path["capture"]:6.1f}'
            skew = f'{path["launch"] - path["capture"]:6.1f}'
        cells = path['cells']
        print(f'{path["slack"]:6.1f} {path["data"]:6.1f} {path["launch"]:6.1f} {capture} {skew} '
              f'{path["wire"]:5.1f} {cells.get("RVT", 0):5.1f} {cells.get("LVT", 0):5.1f} {cells.get("SLVT", 0):5.1f}  '
              f'{cause_of(path):10s} {path["unit"]:18s} {path["end"]}')

    print()
    print('by unit: paths, worst slack, mean data path, mean skew (launch - capture, 0 with ideal clocks), mean wire share, '
          'RVT/LVT/SLVT share of cell delay')
    units = defaultdict(list)
    for path in paths:
        units[path['unit']].append(path)
    for unit, group in sorted(units.items(), key=lambda item: min(path['slack'] for path in item[1])):
        skews = [path['launch'] - path['capture'] for path in group if path['capture'] is not None]
        totals = defaultdict(float)
        for path in group:
            for vt, delay in path['cells'].items():
                totals[vt] += delay
        cell_total = sum(totals.values()) or 1.0
        print(f'  {unit:20s} {len(group):4d} {min(path["slack"] for path in group):7.1f} '
              f'{sum(path["data"] for path in group) / len(group):7.1f} '
              f'{(sum(skews) / len(skews)) if skews else 0.0:7.1f} '
              f'{sum(path["wire"] / path["data"] for path in group if path["data"] > 0) / len(group):6.2f} '
              f'{totals["RVT"] / cell_total:5.2f} {totals["LVT"] / cell_total:5.2f} {totals["SLVT"] / cell_total:5.2f}')

    print()
    print(f'by cause (clock: launch later than capture by over {SKEW_PS:.0f} ps; wire: nets over {WIRE_SHARE:.0%} of '
          f'the data path; Vt: RVT cells over {RVT_SHARE:.0%} of the cell delay)')
    causes = defaultdict(list)
    for path in paths:
        causes[cause_of(path)].append(path)
    for cause, group in sorted(causes.items(), key=lambda item: -len(item[1])):
        units_hit = sorted({path['unit'] for path in group})
        print(f'  {cause:10s} {len(group):4d} worst {min(path["slack"] for path in group):7.1f}  {", ".join(units_hit)}')


if __name__ == '__main__':
    main()
