#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def records(lines, kind):
    return [number for number, line in enumerate(lines) if line.split()[:1] == [kind]]


def replace_field(lines, number, field, value):
    fields = lines[number].split()
    fields[field] = value
    lines[number] = " ".join(fields)


# FAULTS
# Each fault changes the fields of description records in place, so that
# every line still reads and the check has to find the change itself.
def swap(lines):
    first, second = records(lines, "flop")[:2]
    one, other = lines[first].split()[3], lines[second].split()[3]
    replace_field(lines, first, 3, other)
    replace_field(lines, second, 3, one)
    return f"flops {one} and {other} swapped"


def flip(lines):
    number = records(lines, "flop")[99]
    inversion = lines[number].split()[2]
    replace_field(lines, number, 2, "1" if inversion == "0" else "0")
    return f"inversion of '{lines[number]}' flipped from {inversion}"


def passage(lines):
    first = records(lines, "block")[0]
    instance = lines[first].split()[3]
    other = next(lines[number].split()[3] for number in records(lines, "block")
                 if lines[number].split()[3] != instance)
    replace_field(lines, first, 3, other)
    return f"first block record moved from {instance} to {other}"


FAULTS = {"swap": swap, "flip": flip, "passage": passage}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("description")
parser.add_argument("faulty")
arguments = parser.parse_args()
lines = Path(arguments.description).read_text().splitlines()
try:
    change = FAULTS[arguments.fault](lines)
except (IndexError, StopIteration):
    sys.exit(f"{arguments.description} has too few records for the {arguments.fault} fault")
Path(arguments.faulty).write_text("\n".join(lines) + "\n")
print(f"{arguments.faulty}: {change}")
