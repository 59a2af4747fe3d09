#!/usr/bin/env python3
import argparse
import sys


def read_vcd(path, wanted):
    codes = {}
    scope = []
    changes = []
    time = 0
    unit = 1
    with open(path) as vcd:
        tokens = iter(vcd.read().split())
    for token in tokens:
        if token == "$timescale":
            text = ""
            for part in tokens:
                if part == "$end":
                    break
                text += part
            number = int("".join(c for c in text if c.isdigit()) or "1")
            scale = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[text.lstrip("0123456789")]
            unit = number * scale
        elif token == "$scope":
            next(tokens)
            scope.append(next(tokens))
            next(tokens)
        elif token == "$upscope":
            scope.pop()
            next(tokens)
        elif token == "$var":
            next(tokens)
            next(tokens)
            code = next(tokens)
            name = next(tokens)
            part = next(tokens)
            if part != "$end":
                next(tokens)
            path_name = ".".join(scope + [name])
            for signal in wanted:
                if path_name == signal or path_name.endswith("." + signal):
                    codes.setdefault(code, []).append(signal)
        elif token.startswith("#"):
            time = int(token[1:]) * unit
        elif token[0] in "01xzXZ" and token[1:] in codes:
            for signal in codes[token[1:]]:
                changes.append((time, signal, token[0]))
        elif token[0] in "bB":
            code = next(tokens)
            for signal in codes.get(code, []):
                changes.append((time, signal, token[1:]))
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+")
    parser.add_argument("--after-fall", required=True)
    parser.add_argument("--window", type=float, default=3000)
    parser.add_argument("--before", type=float, default=500)
    args = parser.parse_args()

    wanted = list(dict.fromkeys(args.signals + [args.after_fall]))
    changes = read_vcd(args.vcd, wanted)
    found = {signal for _, signal, _ in changes}
    missing = [signal for signal in wanted if signal not in found]
    if missing:
        print("vcd_changes: no changes of " + ", ".join(missing), file=sys.stderr)
        return 1

    last = {}
    fall = None
    for time, signal, value in changes:
        if signal == args.after_fall and last.get(signal) == "1" and value == "0":
            fall = time
        last[signal] = value
    if fall is None:
        print("vcd_changes: %s never falls" % args.after_fall, file=sys.stderr)
        return 1

    print("%10s  %-12s  %s" % ("ps", "from fall", "signal = value"))
    for time, signal, value in changes:
        if fall - args.before <= time <= fall + args.window:
            print("%10.0f  %+12.0f  %s = %s" % (time, time - fall, signal.split(".", 1)[-1], value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
