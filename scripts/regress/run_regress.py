#!/usr/bin/env python3
# ============================================================================
# run_regress.py : seed regression of the top-level testbench
# ============================================================================

import argparse
import json
import os
import queue
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PASS_LINE = 'BENCH PASS'
FAIL_RE   = re.compile(r'BENCH FAIL')
TIME_RE   = re.compile(r'(?:^\[|\bat )([0-9]+(?:\.[0-9]+)?) ns\b')
SEED_RE   = re.compile(r'^\+seed=')


def parse_args():
    parser = argparse.ArgumentParser(description='seed regression of the testbench')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--macro-models', default='',
                        help='folder of behavioural models, one per macro of the design, named after it')
    parser.add_argument('--build-command', required=True)
    parser.add_argument('--run-command', required=True)
    parser.add_argument('--ticks-per-ns', type=float, required=True)
    parser.add_argument('--error-pattern', required=True)
    parser.add_argument('--end-pattern', default='')
    parser.add_argument('--simulator-version', default='')
    parser.add_argument('--seeds', type=int, default=20)
    parser.add_argument('--seed-list', default='')
    parser.add_argument('--only', default='')
    parser.add_argument('--plusargs', action='append', default=[])
    parser.add_argument('--jobs', type=int, default=6)
    parser.add_argument('--no-pin', dest='pin', action='store_false')
    parser.add_argument('--timeout', type=float, default=300.0)
    parser.add_argument('--build-timeout', type=float, default=600.0)
    parser.add_argument('--sim-limit-ns', type=float, default=1_000_000.0)
    parser.add_argument('--out', default='build/regress')
    return parser.parse_args()


def run_name(plusargs):
    for word in plusargs.split():
        if word.startswith('+test='):
            return word[len('+test='):]
    return plusargs.replace('+', '').replace(' ', ',') or 'default'


def fill(template, values):
    text = template
    for key, value in values.items():
        text = text.replace('{' + key + '}', value)
    return text


def shell(command, log, timeout=None, cpu=None):
    """Run a shell command into a log; returns exit code, or None on a time-out."""
    pin = (lambda: os.sched_setaffinity(0, {cpu})) if cpu is not None else None
    with open(log, 'w') as out:
        process = subprocess.Popen(['bash', '-c', command], stdout=out, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True, preexec_fn=pin)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def build_keys(folders):
    """Names of the builds in the simulator's build folders, without suffixes."""
    return {entry.name.split('.')[0] for folder in folders if folder.is_dir()
            for entry in folder.iterdir()}


def end_ns(status, end_re, ticks_per_ns):
    """End of the simulation from the simulator's status file, if it gives one."""
    if not end_re or not Path(status).is_file():
        return None
    for line in Path(status).read_text().splitlines():
        match = end_re.search(line.strip())
        if match:
            return int(match.groups()[-1]) / ticks_per_ns
    return None


def judge(log, status, code, timeout, error_re):
    """Verdict, last bench time in ns and first failure message of one run."""
    lines = Path(log).read_text(errors='replace').splitlines()
    passed = False
    first_failure = ''
    last_ns = None
    for line in lines:
        if line.strip() == PASS_LINE:
            passed = True
        if not first_failure and (FAIL_RE.search(line) or error_re.search(line)):
            first_failure = line.strip()
        for match in TIME_RE.finditer(line):
            last_ns = float(match.group(1))

    if code is None:
        return 'FAIL', last_ns, f'time-out after {timeout:g} s of wall time' + \
            (f'; before it: {first_failure}' if first_failure else '')
    if first_failure:
        return 'FAIL', last_ns, first_failure
    if code < 0 or code >= 128:
        signal_number = -code if code < 0 else code - 128
        return 'FAIL', last_ns, f'crashed on signal {signal_number}'
    if not passed or code != 0:
        status_text = ''
        if Path(status).is_file():
            status_text = ', '.join(Path(status).read_text().split('\n')).strip(', ')
        why = 'no pass line,' if not passed else 'pass line, but'
        return 'FAIL', last_ns, f'{why} simulator exit {code}' + \
            (f', simulator status: {status_text}' if status_text else '')
    return 'PASS', last_ns, ''


def main():
    args = parse_args()
    root = Path.cwd()
    design = json.loads(Path(args.design).read_text())
    bench = design['bench']
    period_ns = design['clocks'][0]['period_ns']

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / 'logs').mkdir(parents=True)
    cache = out / 'cache'

    # Sources as the bench check takes them, with the simulation models and
    # a model for each of the design's macros that has one
    models = list(args.models)
    if args.macro_models:
        for macro in design.get('macros', []):
            model = Path(args.macro_models) / f'{macro}.sv'
            if (root / model).is_file():
                models.append(str(model))
    files = [str(root / name) for name in models + design['files'] + bench['files']]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print('missing source: ' + ' '.join(missing))
        print('REGRESS FAIL: sources missing')
        return 2
    for folder in bench.get('inc', []) + design.get('inc', []):
        files.insert(0, '+incdir+' + str(root / folder))

    # Defines of the design and of its bench, as the bench check gives them
    defines = dict(design.get('defines') or {})
    defines.update(bench.get('defines') or {})
    for index, (name, value) in enumerate(defines.items()):
        files.insert(index, f'+define+{name}' + ('' if value is None else f'={value}'))
    file_list = out / 'files.f'
    file_list.write_text('\n'.join(files) + '\n')

    # Runs and seeds
    plusarg_sets = args.plusargs or bench['plusargs']
    only = [name for name in args.only.replace(',', ' ').split()]
    runs = []
    for plusargs in plusarg_sets:
        name = run_name(plusargs)
        taken = {taken_name for taken_name, _ in runs}
        if name in taken:
            name = f'{name}.{sum(1 for t in taken if t.split(".")[0] == name) + 1}'
        runs.append((name, plusargs))
    if only:
        runs = [(name, p) for name, p in runs if name in only]
        unknown = set(only) - {name for name, _ in runs}
        if unknown:
            print('no such bench run: ' + ' '.join(sorted(unknown)))
            print('REGRESS FAIL: unknown run')
            return 2
    if args.seed_list:
        seeds = [int(s) for s in args.seed_list.replace(',', ' ').split()]
    else:
        seeds = list(range(1, args.seeds + 1))
    limit_ticks = str(int(round(args.sim_limit_ns * args.ticks_per_ns)))

    common = {'files': shlex.quote(str(file_list)), 'top': shlex.quote(bench['top']),
              'cache': shlex.quote(str(cache))}

    # The simulator keeps a second thread beside its one simulating thread,
    # so each slot is also held to one CPU of those this process may use.
    # The build is held the same way, because the simulator keys its build
    # on the CPUs that it can use
    cpus = sorted(os.sched_getaffinity(0))
    slot_cpus = [cpus[slot % len(cpus)] for slot in range(max(1, args.jobs))] if args.pin else \
        [None] * max(1, args.jobs)

    # One build, which every run then reuses
    build_status = out / 'build.status'
    build_log = out / 'build.log'
    command = fill(args.build_command, dict(common, status=shlex.quote(str(build_status))))
    (out / 'build.cmd').write_text(command + '\n')
    started = time.monotonic()
    code = shell(command, build_log, timeout=args.build_timeout, cpu=slot_cpus[0])
    if code != 0:
        print(Path(build_log).read_text(errors='replace')[-3000:])
        print(f'REGRESS FAIL: the simulator did not build the bench (exit {code}), see {build_log}')
        return 2
    built = build_keys([cache])

    # Each job slot runs on its own copy of the build, because the simulator
    # keeps more work beside the build as runs use it
    slots = queue.Queue()
    slot_caches = []
    for slot in range(max(1, args.jobs)):
        copy = out / f'cache.{slot}'
        if cache.is_dir():
            shutil.copytree(cache, copy)
        slot_caches.append(copy)
        slots.put(slot)
    print(f'bench built in {time.monotonic() - started:.1f} s; '
          f'{len(runs)} runs x {len(seeds)} seeds, {args.jobs} side by side')

    error_re = re.compile(args.error_pattern)
    end_re = re.compile(args.end_pattern) if args.end_pattern else None
    jobs = []
    for name, plusargs in runs:
        (out / 'logs' / name).mkdir(exist_ok=True)
        for seed in seeds:
            words = [w for w in plusargs.split() if not SEED_RE.match(w)]
            words += [f'+seed={seed}', f'+period_ns={period_ns}']
            jobs.append((name, seed, ' '.join(words)))

    def run_one(job):
        name, seed, plusargs = job
        base = out / 'logs' / name / f'seed{seed}'
        log, status = f'{base}.log', f'{base}.status'
        slot = slots.get()
        command = fill(args.run_command, dict(common, cache=shlex.quote(str(slot_caches[slot])),
                                              status=shlex.quote(status),
                                              limit_ticks=limit_ticks,
                                              plusargs=' '.join(map(shlex.quote, plusargs.split()))))
        Path(f'{base}.cmd').write_text(command + '\n')
        begin = time.monotonic()
        code = shell(command, log, timeout=args.timeout, cpu=slot_cpus[slot])
        wall = time.monotonic() - begin
        slots.put(slot)
        verdict, sim_ns, message = judge(log, status, code, args.timeout, error_re)
        sim_ns = end_ns(status, end_re, args.ticks_per_ns) or sim_ns
        if verdict != 'PASS':
            print(f'FAIL  {name} seed {seed}: {message}', flush=True)
        return name, seed, verdict, sim_ns, wall, message, plusargs

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_one, jobs))

    # Summary
    commit = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True,
                            text=True).stdout.strip() or 'unknown'
    dirty = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'],
                           capture_output=True, text=True).stdout.strip()
    failed = [r for r in results if r[2] != 'PASS']
    rows = []
    rows.append(f'Seed regression of {bench["top"]} ({args.design}) at commit {commit}'
                + (' (with uncommitted changes)' if dirty else ''))
    if defines:
        rows.append('defines: ' + ' '.join(f'{name}={value}' for name, value in defines.items()))
    rows.append('models: ' + ' '.join(models))
    rows.append(f'simulator: {args.simulator_version or "unknown"}; seeds {seeds[0]}..{seeds[-1]}'
                if seeds == list(range(seeds[0], seeds[-1] + 1)) else
                f'simulator: {args.simulator_version or "unknown"}; seeds {" ".join(map(str, seeds))}')
    rows.append('sim ns: end of the simulation as the simulator reports it, '
                'else the last time the bench printed')
    rows.append(f'{args.jobs} runs side by side' +
                (f', each held to one CPU ({" ".join(map(str, slot_cpus))})' if args.pin else ''))
    rows.append(f'limits: {args.timeout:g} s of wall time, {args.sim_limit_ns:g} ns of simulated time; '
                f'+period_ns={period_ns} added to every run')
    rows.append('')
    rows.append(f'{"run":<12} {"seed":>4}  {"verdict":<7} {"sim ns":>10} {"wall s":>7}  first failure')
    rows.append(f'{"-" * 12} {"-" * 4}  {"-" * 7} {"-" * 10} {"-" * 7}  {"-" * 13}')
    for name, seed, verdict, sim_ns, wall, message, _ in results:
        sim_text = f'{sim_ns:.1f}' if sim_ns is not None else 'n/a'
        rows.append(f'{name:<12} {seed:>4}  {verdict:<7} {sim_text:>10} {wall:>7.1f}  {message}')
    rows.append('')
    rows.append(f'{"run":<12} {"passed":>9}  failing seeds')
    rows.append(f'{"-" * 12} {"-" * 9}  {"-" * 13}')
    for name, _ in runs:
        mine = [r for r in results if r[0] == name]
        bad = [str(r[1]) for r in mine if r[2] != 'PASS']
        passed = f'{len(mine) - len(bad)} of {len(mine)}'
        rows.append(f'{name:<12} {passed:>9}  {" ".join(bad) if bad else "none"}')
    rows.append('')
    if build_keys(slot_caches) - built:
        rows.append('note: the simulator built the bench again during the runs')
    if failed:
        rows.append(f'REGRESS FAIL: {len(failed)} of {len(results)} runs failed')
    else:
        rows.append(f'REGRESS PASS: {len(results)} of {len(results)} runs passed')
    summary = '\n'.join(rows) + '\n'
    (out / 'summary.txt').write_text(summary)
    print(summary, end='')
    print(f'summary: {out / "summary.txt"}; logs: {out / "logs"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
