#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ('slow', 'fast')
MODES = ('func', 'shift', 'capture')
BUDGET_MODES = ('func', 'shift')
DIRECTIONS = ('input', 'output')
JUDGED_SIDE = {'slow': 'setup', 'fast': 'hold'}
SLACK_COLUMNS = ['partition', 'group', 'setup_ps', 'setup_at', 'hold_ps', 'hold_at']
BUDGET_COLUMNS = ['mode', 'group', 'direction', 'partition', 'corner', 'reference_ps', 'outside_max_ps',
                  'outside_min_ps', 'budget_max_ps', 'budget_min_ps', 'max_margin_ps', 'min_margin_ps', 'slew_ps',
                  'max_at', 'min_at', 'slew_at']
FIGURE = re.compile(r'-?\d+\.\d')
NAME = re.compile(r'[^\s/:]+')

# PENDING ROWS
# A negative setup slack at the slow corner, a negative hold slack at the fast corner and a negative budget margin
# each fail the step unless signoff/pending lists them. The rows whose keys start with flat_ belong to this script.
# A key names one entry of the tables, and the reason begins with its figure as the table prints it, then the cause:
#
#     flat_setup/slow/MODE/PARTITION/GROUP                    setup_ps of slow_MODE.tsv
#     flat_hold/fast/MODE/PARTITION/GROUP                     hold_ps of fast_MODE.tsv
#     flat_budget/CORNER/MODE/PARTITION/GROUP/DIRECTION/SIDE  max_margin_ps or min_margin_ps of budget.tsv
#
# PARTITION and GROUP are the first two columns of a timing table (design/all, u_group2/inside, u_group1/pix_*), or
# the partition and group of a budget line. The star belongs to the group's name and is no pattern. SIDE is max or
# min. For example:
#
#     flat_budget/slow/func/u_group1/pix_*/input/max   -9.3 ps at u_group1/pix_ready, ...
#
# A row whose entry is met or absent, a second row of one key and a row whose figure differs from the table's fail
# the step as an unlisted miss does.
REASON = re.compile(r'(-?\d+\.\d) ps[,;.]?\s+\S')


class Entry:
    def __init__(self, figure, where):
        self.figure = figure
        self.where = where

    def negative(self):
        # -0.0 is a slack or margin between -0.05 and 0 ps
        return self.figure.startswith('-')


def relative(path):
    return os.path.relpath(path, ROOT)


def read_table(path, columns, problems):
    rows = []
    if not os.path.isfile(path):
        problems.append(f'MISSING {relative(path)}')
        return rows
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('# TRIAL'):
                problems.append(f'TRIAL {relative(path)}:{number}: a table of the placed netlists')
            if line.startswith('#'):
                continue
            fields = line.split('\t')
            if not header:
                if fields != columns:
                    problems.append(f'UNREAD {relative(path)}:{number}: not the column header: {line}')
                    return rows
                header = True
                continue
            if len(fields) != len(columns):
                problems.append(f'UNREAD {relative(path)}:{number}: {line}')
                continue
            rows.append((f'{relative(path)}:{number}', dict(zip(columns, fields))))
    if not header:
        problems.append(f'UNREAD {relative(path)}: no column header')
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# TIMING TABLES
def read_slacks(folder, entries, problems):
    first = None
    for corner in CORNERS:
        side = JUDGED_SIDE[corner]
        for mode in MODES:
            path = os.path.join(folder, f'{corner}_{mode}.tsv')
            names = set()
            for where, row in read_table(path, SLACK_COLUMNS, problems):
                name = (row['partition'], row['group'])
                readable = all(NAME.fullmatch(part) for part in name)
                for column in ('setup', 'hold'):
                    value = row[f'{column}_ps']
                    at = row[f'{column}_at']
                    if value == '-' and at == '-' and name != ('design', 'all'):
                        continue
                    if not FIGURE.fullmatch(value) or at in ('', '-'):
                        readable = False
                if not readable:
                    problems.append(f'UNREAD {where}: {chr(9).join(row.values())}')
                    continue
                if name in names:
                    problems.append(f'UNREAD {where}: a second line of {name[0]} {name[1]}')
                    continue
                names.add(name)
                if row[f'{side}_ps'] != '-':
                    key = f'flat_{side}/{corner}/{mode}/{name[0]}/{name[1]}'
                    entries[key] = Entry(row[f'{side}_ps'], row[f'{side}_at'])
            if not os.path.isfile(path):
                continue
            if ('design', 'all') not in names:
                problems.append(f'UNREAD {relative(path)}: no line of design all')
            if first is None:
                first = (path, names)
            elif names != first[1]:
                lost = ', '.join(' '.join(name) for name in sorted(first[1] - names)) or 'none'
                extra = ', '.join(' '.join(name) for name in sorted(names - first[1])) or 'none'
                problems.append(f'UNREAD {relative(path)}: lines differ from {relative(first[0])} '
                                f'(missing {lost}; extra {extra})')


# BUDGET TABLE
def budget_line_readable(row):
    if row['mode'] not in BUDGET_MODES or row['corner'] not in CORNERS or row['direction'] not in DIRECTIONS:
        return False
    if not NAME.fullmatch(row['partition']) or not NAME.fullmatch(row['group']):
        return False
    if any(number(row[column]) is None for column in ('reference_ps', 'budget_max_ps', 'budget_min_ps', 'slew_ps')):
        return False
    for side in ('max', 'min'):
        outside = row[f'outside_{side}_ps']
        margin = row[f'{side}_margin_ps']
        if outside == '-' and margin == '-' and row[f'{side}_at'] == '-':
            continue
        if not FIGURE.fullmatch(outside) or not FIGURE.fullmatch(margin) or row[f'{side}_at'] in ('', '-'):
            return False
        # Both sides are rounded to 0.1 ps from the same figures, so they may differ by one step
        budget = number(row[f'budget_{side}_ps'])
        expected = budget - float(outside) if side == 'max' else float(outside) - budget
        if abs(expected - float(margin)) > 0.11:
            return False
    return True


def read_budgets(folder, entries, problems):
    path = os.path.join(folder, 'budget.tsv')
    parts = {}
    for where, row in read_table(path, BUDGET_COLUMNS, problems):
        if not budget_line_readable(row):
            problems.append(f'UNREAD {where}: {chr(9).join(row.values())}')
            continue
        part = parts.setdefault((row['corner'], row['mode']), {})
        ports = part.setdefault(row['partition'], set())
        port = (row['group'], row['direction'])
        if port in ports:
            problems.append(f'UNREAD {where}: a second line of {row["partition"]} {" ".join(port)}')
            continue
        ports.add(port)
        base = f'flat_budget/{row["corner"]}/{row["mode"]}/{row["partition"]}/{row["group"]}/{row["direction"]}'
        for side in ('max', 'min'):
            if row[f'{side}_margin_ps'] != '-':
                entries[f'{base}/{side}'] = Entry(row[f'{side}_margin_ps'], row[f'{side}_at'])
    if not os.path.isfile(path):
        return

    # Every copy and both corners give the same port groups
    for mode in BUDGET_MODES:
        sets = {}
        for corner in CORNERS:
            if (corner, mode) not in parts:
                problems.append(f'UNREAD {relative(path)}: no {mode} mode lines at the {corner} corner')
                continue
            for partition, ports in parts[(corner, mode)].items():
                sets[(corner, partition)] = ports
        if len(set(frozenset(ports) for ports in sets.values())) > 1:
            listing = '; '.join(f'{corner} {partition}: {len(ports)}' for (corner, partition), ports in sets.items())
            problems.append(f'UNREAD {relative(path)}: the {mode} mode lines differ between copies or corners '
                            f'({listing})')


# PENDING
def read_pending(path, problems):
    rows = {}
    if not os.path.isfile(path):
        problems.append(f'MISSING {relative(path)}')
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or not words[0].startswith('flat_'):
                continue
            key = words[0]
            reason = words[1].strip() if len(words) > 1 else ''
            where = f'{relative(path)}:{number}'
            match = REASON.match(reason)
            if not match:
                problems.append(f'UNREAD {where}: {key} gives no figure in ps at the start of its reason, '
                                f'then the cause: {reason!r}')
            elif key in rows:
                problems.append(f'UNREAD {where}: a second row of {key}')
            else:
                rows[key] = (match.group(1), where)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='the tables of one flat timing run (budget.tsv, {slow,fast}_MODE.tsv)')
    parser.add_argument('pending', help='signoff/pending or a copy of it')
    options = parser.parse_args()
    folder = os.path.abspath(options.folder)
    pending_path = os.path.abspath(options.pending)

    problems = []
    entries = {}
    read_slacks(folder, entries, problems)
    read_budgets(folder, entries, problems)
    tables_read = not problems
    pending = read_pending(pending_path, problems)
    for problem in problems:
        print(f'flat_timing: {problem}')

    # MISSES
    misses = 0
    listed = 0
    failed = len(problems)
    for key, entry in entries.items():
        if not entry.negative():
            continue
        misses += 1
        kind = 'OUTSIDE' if key.startswith('flat_budget/') else 'NEGATIVE'
        stated = pending.get(key, (None, None))[0]
        if stated == entry.figure:
            listed += 1
            status = f'listed in {relative(pending_path)}'
        elif stated is None:
            failed += 1
            status = f'not listed in {relative(pending_path)}'
        else:
            failed += 1
            status = f'{relative(pending_path)} states {stated} ps'
        print(f'flat_timing: {kind} {key} {entry.figure} ps at {entry.where}: {status}')

    # ROWS WITHOUT A MISS
    # A table that could not be read has lost entries, so a row is not called stale for naming none of them.
    stale = 0
    for key, (stated, where) in pending.items():
        if key not in entries:
            if not tables_read:
                continue
            print(f'flat_timing: STALE {where}: {key} names no entry of the tables')
        elif not entries[key].negative():
            print(f'flat_timing: STALE {where}: {key} is met at {entries[key].figure} ps, so its row must go')
        else:
            continue
        stale += 1
    failed += stale

    slacks = sum(1 for key in entries if not key.startswith('flat_budget/'))
    margins = len(entries) - slacks
    verdict = 'FAILED' if failed else 'PASSED'
    print(f'flat_timing: {verdict}, {misses} negative or outside ({listed} listed), {stale} stale pending rows, '
          f'{len(problems)} table or row problems; {slacks} slacks and {margins} budget margins judged in '
          f'{relative(folder)}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
