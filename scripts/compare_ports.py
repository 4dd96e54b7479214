#!/usr/bin/env python3
import argparse
import sys


class TraceError(Exception):
    pass


def read_trace(path):
    """Yields (time, changes) for each time of a change-only port trace, and checks its end line."""
    try:
        trace = open(path)
    except OSError as error:
        raise TraceError(f"no trace {path} ({error.strerror})")
    with trace:
        count = 0
        ended = False
        changes = {}
        time = None
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if ended:
                raise TraceError(f"{path}:{number}: a line after the end line")
            if len(fields) == 2 and fields[1] == "end":
                ended = True
            elif len(fields) != 3:
                raise TraceError(f"{path}:{number}: not a trace line: {line.strip()}")
            try:
                stamp = int(fields[0])
            except ValueError:
                raise TraceError(f"{path}:{number}: no time stamp: {line.strip()}")
            if time is not None and stamp < time:
                raise TraceError(f"{path}:{number}: time goes back")
            if stamp != time and changes:
                yield time, changes
                changes = {}
            time = stamp
            count += 1
            changes[fields[1]] = "ended" if ended else fields[2]
        if count == 0:
            raise TraceError(f"empty trace {path}")
        if not ended:
            raise TraceError(f"{path} has no end line (the run was cut short)")
        yield time, changes


def compare(base_path, new_path):
    """Returns the lines read from the base trace and the first difference, or None."""
    base = read_trace(base_path)
    new = read_trace(new_path)
    base_state = {}
    new_state = {}
    lines = 0
    next_base = next(base, None)
    next_new = next(new, None)
    while next_base or next_new:
        # Both traces are applied up to the earlier time, then every port that changed there is compared.
        time = min(step[0] for step in (next_base, next_new) if step)
        ports = set()
        if next_base and next_base[0] == time:
            base_state.update(next_base[1])
            ports.update(next_base[1])
            lines += len(next_base[1])
            next_base = next(base, None)
        if next_new and next_new[0] == time:
            new_state.update(next_new[1])
            ports.update(next_new[1])
            next_new = next(new, None)
        for port in sorted(ports):
            if base_state.get(port) != new_state.get(port):
                return lines, (time, port, base_state.get(port), new_state.get(port))
    return lines, None


def shown(port, value):
    if value is None:
        return "running" if port == "end" else "no value yet"
    return value


def main():
    parser = argparse.ArgumentParser(description="Compares two change-only port traces of bfw_engine.")
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()

    try:
        lines, difference = compare(args.base, args.new)
    except TraceError as error:
        print(f"FAIL, {error}")
        return 1
    if difference is None:
        print(f"{lines} lines compared, PASS")
        return 0
    time, port, base_value, new_value = difference
    print(f"{lines} lines compared, FAIL at {time} ps on {port}: {shown(port, base_value)} against "
          f"{shown(port, new_value)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
