import re
import sys

# the minimum period of clk set to the given value (ps), past the speed grade's 909 ps cycle
text = open(sys.argv[1]).read()
value = float(sys.argv[2])
pin = re.search(r'^    pin\("clk"\) \{\n.*?^    \}\n', text, re.MULTILINE | re.DOTALL)
arc = re.compile(r"(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(\")[^\"]*(\"\);\s*\}\s*"
                 r"fall_constraint\(scalar\) \{\s*values\(\")[^\"]*(\"\);)")
longer, count = arc.subn(lambda match: f"{match.group(1)}{value:g}{match.group(2)}{value:g}{match.group(3)}", pin.group(0))
if count != 1:
    sys.exit(f"{sys.argv[1]}: {count} minimum period arcs on clk")
sys.stdout.write(text[:pin.start()] + longer + text[pin.end():])
