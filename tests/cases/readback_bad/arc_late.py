import re
import sys

# every clock-to-output value of xbar_rsp_valid made 300 ps later, past the crossbar's 570 ps share
text = open(sys.argv[1]).read()
pin = re.search(r'^    pin\("xbar_rsp_valid"\) \{\n.*?^    \}\n', text, re.MULTILINE | re.DOTALL)


def later(match):
    values = re.sub(r"-?[0-9.]+", lambda value: f"{float(value.group(0)) + 300:g}", match.group(2))
    return match.group(1) + values


late = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", later, pin.group(0))
sys.stdout.write(text[:pin.start()] + late + text[pin.end():])
