#!/usr/bin/env python3
import re
import sys

# Replaces one term in the one source line that reads exactly as given, and fails on anything else.
source, mutant, text, term, replacement = sys.argv[1:6]
lines = open(source).read().split("\n")
matches = [number for number, line in enumerate(lines) if line.strip() == text]
if len(matches) != 1:
    sys.exit(f"mutate: '{text}' found {len(matches)} times in {source}, expected once")

number = matches[0]
pattern = re.compile(r"\b%s\b" % re.escape(term))
if len(pattern.findall(lines[number])) != 1:
    sys.exit(f"mutate: '{term}' is not found exactly once in line {number + 1} of {source}")

lines[number] = pattern.sub(lambda match: replacement, lines[number])
open(mutant, "w").write("\n".join(lines))
print(f"mutate: {source} line {number + 1} now reads '{lines[number].strip()}'")
