#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    sys.exit(f"rc_compare: {message}")


def read_table(path, columns):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if len(words) != columns + 1:
                fail(f"{path}: unparsed line {line.strip()}")
            table[words[0]] = [float(word) for word in words[1:]]
    if not table:
        fail(f"{path} is empty")
    return table


def read_summary(path):
    summary = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            corner, delay, slack, pin = line.split()
            summary[corner, delay] = (float(slack), pin)
    if len(summary) != 4:
        fail(f"{path} lacks a corner")
    return summary


def percentile(values, fraction):
    values = sorted(values)
    return values[round(fraction * (len(values) - 1))]


def describe(values):
    return (f"mean {sum(values) / len(values):+6.2f} median {percentile(values, 0.5):+6.2f}"
            f" p5 {percentile(values, 0.05):+6.2f} p95 {percentile(values, 0.95):+6.2f}"
            f" min {min(values):+6.2f} max {max(values):+6.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="rc_calibrate.tcl output prefix, global route estimate")
    parser.add_argument("extracted", help="rc_calibrate.tcl output prefix, extraction")
    parser.add_argument("--window", type=float, default=30.0, help="slack window in ps")
    arguments = parser.parse_args()

    estimate = read_summary(arguments.estimate + ".summary")
    extracted = read_summary(arguments.extracted + ".summary")
    print(f"{'corner':<7}{'check':<7}{'estimate':>10}{'extracted':>11}{'difference':>12}  (ps)")
    for corner, delay in (("slow", "max"), ("fast", "max"), ("slow", "min"), ("fast", "min")):
        first = estimate[corner, delay][0]
        second = extracted[corner, delay][0]
        print(f"{corner:<7}{'setup' if delay == 'max' else 'hold':<7}{first:10.2f}{second:11.2f}{first - second:+12.2f}")
        print(f"    estimate worst {estimate[corner, delay][1]}, extracted worst {extracted[corner, delay][1]}")

    # endpoints near failing
    # columns: slack, data arrival, data required, capture clock delay, clock skew
    for delay, corner in (("min", "fast"), ("max", "slow")):
        first = read_table(f"{arguments.estimate}.{delay}", 5)
        second = read_table(f"{arguments.extracted}.{delay}", 5)
        near = [pin for pin in set(first) | set(second)
                if min(first.get(pin, [1e9])[0], second.get(pin, [1e9])[0]) < arguments.window]
        both = [pin for pin in near if pin in first and pin in second]
        if not both:
            fail(f"no {delay} endpoint within {arguments.window} ps in both")
        check = "hold" if delay == "min" else "setup"
        print(f"\n{check} at {corner}, estimate minus extracted over {len(both)} endpoints within"
              f" {arguments.window:.0f} ps in either ({len(near) - len(both)} more beyond 100 ps in the other):")
        print(f"  slack          {describe([first[pin][0] - second[pin][0] for pin in both])}")
        print(f"  data arrival   {describe([first[pin][1] - second[pin][1] for pin in both])}")
        print(f"  capture clock  {describe([first[pin][3] - second[pin][3] for pin in both])}")
        print(f"  launch clock   {describe([(first[pin][3] + first[pin][4]) - (second[pin][3] + second[pin][4]) for pin in both])}")
        for kind in sorted({pin.rsplit("/", 1)[-1] for pin in both}):
            values = [first[pin][0] - second[pin][0] for pin in both if pin.rsplit("/", 1)[-1] == kind]
            print(f"  {kind:<6}{len(values):6d}  {describe(values)}")
        differences = [first[pin][0] - second[pin][0] for pin in both]
        print("  estimate above extracted by more than " + ", ".join(
            f"{limit} ps: {sum(1 for value in differences if value > limit)}" for limit in (2, 5, 10, 15, 20)))
        failing = [pin for pin in both if second[pin][0] < 0]
        print(f"  extracted below zero: {len(failing)}, of which the estimate reads below zero"
              f" {sum(1 for pin in failing if first[pin][0] < 0)}")

    # register clock arrival
    first = read_table(arguments.estimate + ".clock", 2)
    second = read_table(arguments.extracted + ".clock", 2)
    both = [pin for pin in first if pin in second]
    if not both:
        fail("no register clock pin in both")
    print(f"\nregister clock arrival over {len(both)} registers (ps):")
    for column, label in ((0, "fast early"), (1, "slow late")):
        for name, table in (("estimate", first), ("extracted", second)):
            values = [table[pin][column] for pin in both]
            print(f"  {label:<11}{name:<10} mean {sum(values) / len(values):7.1f} min {min(values):7.1f}"
                  f" max {max(values):7.1f} spread {max(values) - min(values):6.1f}")
        print(f"  {label:<11}difference {describe([first[pin][column] - second[pin][column] for pin in both])}")


if __name__ == "__main__":
    main()
