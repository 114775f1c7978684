import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description='pattern generation on a small netlist of known classes')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--expected', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'generate.py'),
               '--kit', 'asap7', '--netlist', args.netlist, '--liberty'] + args.liberty + [
               '--shift-ns', '10', '--seed', '1', '--threads', '2', '--out', args.out, '--sets', 'full']
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)

    found = {}
    with open(os.path.join(args.out, 'full_faults.txt')) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            site, value, name, _ = line.split()
            found[(site, value)] = name
    misses = 0
    checked = 0
    with open(args.expected) as handle:
        for line in handle:
            if not line.strip():
                continue
            site, value, name = line.split()
            checked += 1
            got = found.get((site, value))
            if got != name:
                misses += 1
                print('%s %s: expected %s, generated %s' % (site, value, name, got))
    print('%d passed, %d failed' % (checked - misses, misses))
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
