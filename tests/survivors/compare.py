"""Compares the port traces of tests/survivors/probe.sh: for each mutant, every bench
run from every start against the same run with no mutant. Prints, per mutant, each
port that differs and in how many cycles, split by its valid, and exits 1 when any
mutant differs anywhere. A run whose log lacks BENCH PASS or a trace counts as a
difference, so a run that could not be compared is never taken as equal."""
import collections
import glob
import os
import sys

FIELDS = {
    # line tag: (clock, [(field, valid field or None)])
    'C': ('clk_core', [('rd_req_valid', None), ('rd_req_addr', 'rd_req_valid'),
                       ('rd_req_tag', 'rd_req_valid'), ('rd_rsp_ready', None), ('scan_out', None)]),
    'P': ('clk_pix', [('col_valid', None), ('col_data', 'col_valid')]),
    'G': ('clk_cfg', [('cfg_awready', None), ('cfg_wready', None), ('cfg_bvalid', None),
                      ('cfg_bresp', 'cfg_bvalid'), ('cfg_arready', None), ('cfg_rvalid', None),
                      ('cfg_rdata', 'cfg_rvalid'), ('cfg_rresp', 'cfg_rvalid'), ('cfg_irq', None)]),
}


def load(path):
    """The trace lines of one run by clock, as text, and whether the run passed."""
    traces = {tag: [] for tag in FIELDS}
    passed = False
    with open(path) as log:
        for line in log:
            tag = line[:2]
            if tag in ('C ', 'P ', 'G '):
                traces[tag[0]].append(line)
            elif line.startswith('BENCH PASS'):
                passed = True
    return traces, passed


def split(line, path):
    parts = line.split()
    if len(parts) != len(FIELDS[parts[0]][1]) + 2:
        sys.exit('compare: unparsed trace line in %s: %s' % (path, line.strip()))
    return parts[1:]


def main():
    folder, none, numbers = sys.argv[1], sys.argv[2], sys.argv[3:]
    bases = sorted(glob.glob(os.path.join(folder, '%s.*.log' % none)))
    if not bases:
        sys.exit('compare: no run without a mutant in %s' % folder)
    counts = {number: collections.Counter() for number in numbers}
    first = {number: {} for number in numbers}
    problems = {number: [] for number in numbers}
    edges = 0
    for base_path in bases:
        run = os.path.basename(base_path)[len(none) + 1:]
        base, base_passed = load(base_path)
        for tag in FIELDS:
            edges += len(base[tag])
        for number in numbers:
            path = os.path.join(folder, '%s.%s' % (number, run))
            if not os.path.exists(path):
                problems[number].append('%s missing' % run)
                continue
            mutant, mutant_passed = load(path)
            if not base_passed:
                problems[number].append('%s without a mutant did not pass' % run)
            if not mutant_passed:
                problems[number].append('%s failed' % run)
            for tag, (clock, fields) in FIELDS.items():
                if not base[tag]:
                    problems[number].append('%s has no %s trace' % (run, clock))
                if len(base[tag]) != len(mutant[tag]):
                    problems[number].append('%s: %d %s edges against %d' % (
                        run, len(mutant[tag]), clock, len(base[tag])))
                if base[tag] == mutant[tag]:
                    continue
                names = [name for name, _ in fields]
                for left_line, right_line in zip(base[tag], mutant[tag]):
                    if left_line == right_line:
                        continue
                    left, right = split(left_line, base_path), split(right_line, path)
                    if left[0] != right[0]:
                        problems[number].append('%s: %s edges out of step' % (run, clock))
                        break
                    for index, (name, valid) in enumerate(fields, start=1):
                        if left[index] == right[index]:
                            continue
                        if valid is None:
                            key = name
                        else:
                            at = names.index(valid) + 1
                            high = left[at] == '1' or right[at] == '1'
                            key = '%s with %s %s' % (name, valid, 'high' if high else 'low')
                        counts[number][key] += 1
                        first[number].setdefault(key, '%s at %s ps' % (run, left[0]))
    any_difference = False
    for number in numbers:
        if counts[number] or problems[number]:
            any_difference = True
            print('mutant %s: differs' % number)
            for key, count in sorted(counts[number].items()):
                print('  %s: %d cycles, first in %s' % (key, count, first[number][key]))
            for problem in problems[number][:10]:
                print('  %s' % problem)
        else:
            print('mutant %s: no output port differs at any of %d port-clock edges over %d runs' % (
                number, edges, len(bases)))
    return 1 if any_difference else 0


if __name__ == '__main__':
    sys.exit(main())
