import argparse
import hashlib
import json
import sys
from pathlib import Path

# a view that promises more slack than its reference has can hide a miss at the top. It may promise at most
# 8 ps more, the hold uncertainty of both clocks and the smallest margin that any check of the block keeps.
OPTIMISM_LIMIT = 8.0

# more pessimism only costs the top margin. It may reach the setup uncertainty of the core clock (27.1 ps,
# 3% of the period), past which the view would spend more of a port budget than the uncertainty does.
PESSIMISM_LIMIT = 27.1

INTERFACES = [
    ('s_axis_txref_', 'txref'),
    ('s_axis_rxin_', 'rxin'),
    ('m_axis_rxout_', 'rxout'),
    ('s_axil_', 'axil'),
    ('', 'reset, scan'),
]
CHECKS = {
    ('input', 'max'): 'setup',
    ('input', 'min'): 'hold',
    ('output', 'max'): 'clock to output, late',
    ('output', 'min'): 'clock to output, early',
}

# the sign of a difference, view less reference, that gives the view more slack
OPTIMISTIC = {
    ('input', 'max'): 1,
    ('input', 'min'): -1,
    ('output', 'max'): -1,
    ('output', 'min'): 1,
}


def interface(port):
    return next(label for prefix, label in INTERFACES if port.startswith(prefix))


def read_paths(path):
    """{(port, side): (direction, slack, arrival at the start, arrival at the end)} in ps."""
    paths = {}
    for line in Path(path).read_text().splitlines():
        port, direction, side, _launch, _capture, slack, start, end = line.split('\t')
        paths[port, side] = (direction, float(slack), float(start), float(end))
    return paths


def arc(direction, side, slack, start, end):
    """The required time at an input, or the arrival at an output, from a path with its ideal edge at 0."""
    if direction == 'output':
        return end
    return start + slack if side == 'max' else start - slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', required=True)
    parser.add_argument('--block', required=True, help='port paths of the block, port delays on the bare clock')
    parser.add_argument('--against', default='block', help='what the block paths are, in the table')
    parser.add_argument('--moved', action='store_true', help='list every arc that differs by 0.01 ps or more')
    parser.add_argument('--model', required=True, help='the same paths through the view')
    parser.add_argument('--signoff-block', help='port paths of the block under its sign-off constraints')
    parser.add_argument('--signoff', help='folder of the sign-off timing of this mode and corner')
    parser.add_argument('--signoff-report', help="the sign-off run's report.json")
    parser.add_argument('--layout', help='the routed DEF that the views come from')
    args = parser.parse_args()

    failures = []
    rows = {}

    def note(label, check, reference, optimism, port):
        key = (label, check, reference)
        count, most, least, worst_port, worst = rows.get(key, (0, -1e9, 1e9, '', 0.0))
        if abs(optimism) >= abs(worst):
            worst, worst_port = optimism, port
        rows[key] = (count + 1, max(most, optimism), min(least, optimism), worst_port, worst)

    # every port arc against the block
    block = read_paths(args.block)
    model = read_paths(args.model)
    for key in sorted(set(block) - set(model)):
        failures.append(f'{key[0]} has a {CHECKS[block[key][0], key[1]]} path in the {args.against} '
                        'and none in the view')
    for key in sorted(set(model) - set(block)):
        failures.append(f'{key[0]} has a {CHECKS[model[key][0], key[1]]} path in the view '
                        f'and none in the {args.against}')
    moved = []
    for (port, side) in sorted(set(block) & set(model)):
        direction = block[port, side][0]
        difference = arc(direction, side, *model[port, side][1:]) - arc(direction, side, *block[port, side][1:])
        note(interface(port), CHECKS[direction, side], args.against, OPTIMISTIC[direction, side] * difference, port)
        if abs(difference) >= 0.005:
            moved.append((port, CHECKS[direction, side], OPTIMISTIC[direction, side] * difference))

    # output slacks against the sign-off, with the view's arrival under the block's sign-off required time
    if args.signoff:
        timing = Path(args.signoff) / 'sta.tsv'
        report = Path(args.signoff_report)
        if not timing.is_file() or not report.is_file():
            failures.append(f'the sign-off timing {timing} or its report {report} is missing, so nothing is compared')
        else:
            digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
            if digest not in json.loads(report.read_text()).get('inputs', {}).values():
                failures.append(f'the sign-off run in {report.parent} timed another layout than {args.layout}')
            else:
                signoff = {}
                for line in timing.read_text().splitlines():
                    fields = line.split('\t')
                    if fields[0] == 'slack' and fields[3] == '1':
                        signoff[fields[5], fields[1]] = float(fields[4]) * 1000
                constrained = read_paths(args.signoff_block)
                for (port, side), (direction, slack, start, end) in sorted(constrained.items()):
                    if direction != 'output' or (port, side) not in model:
                        continue
                    if (port, side) not in signoff:
                        failures.append(f'{port} has no {CHECKS[direction, side]} slack in the sign-off timing')
                        continue
                    required = end + slack if side == 'max' else end - slack
                    arrival = model[port, side][3]
                    view_slack = required - arrival if side == 'max' else arrival - required
                    note(interface(port), CHECKS[direction, side], 'sign-off', view_slack - signoff[port, side], port)

    references = 'the block and the sign-off' if args.against == 'block' else f'the {args.against}'
    print(f'liberty {args.view}: the view against {references}, in ps')
    print(f'positive where the view promises more slack, within {OPTIMISM_LIMIT:.1f} optimistic '
          f'and {PESSIMISM_LIMIT:.1f} pessimistic')
    print(f'{"interface":<12} {"check":<23} {"against":<9} {"ports":>5} {"high":>7} {"low":>7}  worst port')
    for (label, check, reference), (count, most, least, port, _) in sorted(rows.items()):
        print(f'{label:<12} {check:<23} {reference:<9} {count:>5} {most:>7.2f} {least:>7.2f}  {port}')
        if most > OPTIMISM_LIMIT:
            failures.append(f'{label} {check} promises {most:.2f} ps more than the {reference}, '
                            f'past {OPTIMISM_LIMIT:.1f} ps')
        if -least > PESSIMISM_LIMIT:
            failures.append(f'{label} {check} gives {-least:.2f} ps less than the {reference}, '
                            f'past {PESSIMISM_LIMIT:.1f} ps')
    if not rows:
        failures.append('no port arc was compared')
    if args.moved:
        print(f'arcs that moved against the {args.against}: {len(moved) or "none"}')
        for port, check, optimism in moved:
            print(f'moved {port:<26} {check:<23} {optimism:>+8.2f}')

    for failure in failures:
        print(f'FAIL liberty {args.view}: {failure}')
    if failures:
        return 1
    print(f'PASS liberty {args.view}: {sum(row[0] for row in rows.values())} arcs within the limits')
    return 0


if __name__ == '__main__':
    sys.exit(main())
