#!/usr/bin/env python3
"""peak_memory.py  Run a command and report the peak of the summed resident
memory of its process tree, sampled every INTERVAL seconds.

    scripts/peak_memory.py [--interval S] [--log FILE] -- COMMAND ...

The command's exit status is returned. At the end, and at each new peak in
the log, the summed resident set (GB) and the five largest processes are
written. Resident sets are summed, so shared pages count once in each
process: the figure is an upper bound on what the tree needs.
"""
import argparse, os, subprocess, sys, time

def children_map():
    kids = {}
    for name in os.listdir('/proc'):
        if not name.isdigit():
            continue
        try:
            with open(f'/proc/{name}/stat') as f:
                stat = f.read()
        except OSError:
            continue
        ppid = int(stat[stat.rfind(')') + 2:].split()[1])
        kids.setdefault(ppid, []).append(int(name))
    return kids

def rss_kb(pid):
    try:
        with open(f'/proc/{pid}/status') as f:
            for line in f:
                if line.startswith('VmRSS:'):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0

def cmdline(pid):
    try:
        with open(f'/proc/{pid}/cmdline', 'rb') as f:
            return f.read().replace(b'\0', b' ').decode(errors='replace')[:160]
    except OSError:
        return '?'

def tree(root):
    kids, out, todo = children_map(), [], [root]
    while todo:
        pid = todo.pop()
        out.append(pid)
        todo.extend(kids.get(pid, []))
    return out

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--interval', type=float, default=2.0)
    ap.add_argument('--log', default=None)
    ap.add_argument('command', nargs=argparse.REMAINDER)
    a = ap.parse_args()
    cmd = a.command[1:] if a.command[:1] == ['--'] else a.command
    if not cmd:
        sys.exit('peak_memory.py: no command')
    log = open(a.log, 'w') if a.log else sys.stderr
    start = time.time()
    proc = subprocess.Popen(cmd)
    peak, peak_top, samples = 0, [], 0
    while proc.poll() is None:
        sizes = [(rss_kb(p), p) for p in tree(proc.pid)]
        total = sum(s for s, _ in sizes)
        samples += 1
        if total > peak:
            peak = total
            peak_top = [(s, cmdline(p)) for s, p in sorted(sizes, reverse=True)[:5]]
            print(f'{time.time() - start:8.0f} s  peak {peak / 1048576:.2f} GB', file=log)
            for s, c in peak_top:
                print(f'            {s / 1048576:6.2f} GB  {c}', file=log)
            log.flush()
        time.sleep(a.interval)
    if samples == 0:
        print('peak_memory.py: the command ended before the first sample', file=log)
        return proc.returncode if proc.returncode else 1
    print(f'PEAK {peak / 1048576:.2f} GB over {samples} samples, '
          f'{time.time() - start:.0f} s, exit {proc.returncode}', file=log)
    log.flush()
    return proc.returncode

if __name__ == '__main__':
    sys.exit(main())
