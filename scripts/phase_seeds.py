#!/usr/bin/env python3
import argparse
from math import gcd

# The testbench starts pclk at (1 + 2 * ((seed * 7919) % 2400)) ps, and clk at 0 with its first rising edge
# half a period later (rounded up to 1 ps).
PCLK_PS = 5000
PHASE_LINE = 'pclk_phase = (1 + 2 * ((seed * 7919) % 2400)) / 1000.0;'


def pclk_phase_ps(seed):
    return 1 + 2 * ((seed * 7919) % 2400)


def report(folder, runs):
    seeds = [line.split() for line in open(f'{folder}/seeds.txt') if not line.startswith('#')]
    status = {}
    for line in open(f'{folder}/status.txt'):
        run, seed, code = line.split()
        status[run, seed] = int(code)
    print(open(f'{folder}/seeds.txt').readline().strip())
    misses = []
    for run in runs:
        passed = 0
        for seed, _, _ in seeds:
            log = f'{folder}/{run}.{seed}.log'
            try:
                last = open(log).read().rstrip().splitlines()[-1:]
            except OSError:
                last = []
            if status.get((run, seed)) == 0 and last == ['BENCH PASS']:
                passed += 1
            else:
                misses.append(f'{run} seed {seed}: exit {status.get((run, seed), "missing")}, last line {last}')
        print(f'{run:14s} {passed} of {len(seeds)} seeds passed')
    for miss in misses:
        print('FAIL', miss)
    if not runs or not seeds:
        print('FAIL no run or no seed')
        return 1
    print('PASS' if not misses else f'FAIL {len(misses)} runs')
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description='Lists the fewest seeds whose pclk phases put a rising pclk edge at '
                                                 'every picosecond offset into the clk cycle that the testbench can give.')
    parser.add_argument('--period-ps', type=int, required=True)
    parser.add_argument('--report', metavar='FOLDER', help='sum up the runs of the seeds listed in FOLDER/seeds.txt, '
                        'whose logs are FOLDER/RUN.SEED.log and exit codes FOLDER/status.txt, and fail on any miss')
    parser.add_argument('--runs', nargs='*', default=[])
    parser.add_argument('--bench', default='tb/bfw_engine_tb.sv', help='the testbench, which must set the phase as above')
    arguments = parser.parse_args()
    if PHASE_LINE not in open(arguments.bench).read():
        raise SystemExit(f'{arguments.bench} does not set pclk_phase as this script assumes: {PHASE_LINE}')
    if arguments.report:
        raise SystemExit(report(arguments.report, arguments.runs))
    period = arguments.period_ps
    first_rise = (period + 1) // 2

    # A seed meets clk at the offsets (phase - first_rise + k * PCLK_PS) mod period, which repeat with the
    # common step below, so each seed covers one offset modulo that step.
    step = gcd(PCLK_PS, period)
    reachable = sorted({(pclk_phase_ps(seed) - first_rise) % period for seed in range(1, 2400 * 2)})
    classes = sorted({offset % step for offset in reachable})
    chosen = {}
    seed = 1
    while len(chosen) < len(classes):
        offset = (pclk_phase_ps(seed) - first_rise) % period
        chosen.setdefault(offset % step, seed)
        seed += 1
    offsets_per_seed = period // step
    print(f'# clk {period} ps, pclk {PCLK_PS} ps: a seed meets clk at {offsets_per_seed} offsets {step} ps apart, '
          f'{len(reachable)} offsets are reachable, {len(classes)} seeds cover them')
    print('# seed pclk_phase_ps offsets_ps')
    for offset_class in classes:
        seed = chosen[offset_class]
        offsets = sorted((offset_class + k * step) % period for k in range(offsets_per_seed))
        print(seed, pclk_phase_ps(seed), ','.join(str(offset) for offset in offsets))


if __name__ == '__main__':
    main()
