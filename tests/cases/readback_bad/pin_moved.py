import re
import sys

# xbar_rsp_valid moved two tracks (0.096 um) along the west edge
text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN xbar_rsp_valid\n.*?^  END xbar_rsp_valid\n", text, re.MULTILINE | re.DOTALL)


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f"RECT  {x1:g} {y1 + 0.096:g} {x2:g} {y2 + 0.096:g} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, pin.group(0))
sys.stdout.write(text[:pin.start()] + moved + text[pin.end():])
