import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()


def scan_input(name):
    pattern = re.compile(r"^ sg13g2_sdfrbpq_\w+\s+\\?" + re.escape(name) + r"\s+\([^;]*?\.SCD\(([^)]*)\)", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan flop {name} in {source}")
    return match


first_match = scan_input(first)
second_match = scan_input(second)

# Replace the later span first so that the earlier offsets stay valid.
edits = sorted([(first_match.span(1), second_match.group(1)), (second_match.span(1), first_match.group(1))], reverse=True)
for (start, end), net in edits:
    text = text[:start] + net + text[end:]
open(target, "w").write(text)
