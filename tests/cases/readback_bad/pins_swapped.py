import re
import sys

# mem_req_wdata[0] and mem_req_wdata[1] change places on the east edge, each keeping its own direction
text = open(sys.argv[1]).read()
names = ("mem_req_wdata[0]", "mem_req_wdata[1]")
pins = [re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.MULTILINE | re.DOTALL)
        for name in names]
ports = [re.search(r"^    PORT\n.*?^    END\n", pin.group(0), re.MULTILINE | re.DOTALL).group(0) for pin in pins]
swapped = [pin.group(0).replace(port, other) for pin, port, other in zip(pins, ports, reversed(ports))]
first, second = sorted(range(2), key=lambda index: pins[index].start())
sys.stdout.write(text[:pins[first].start()] + swapped[first] + text[pins[first].end():pins[second].start()]
                 + swapped[second] + text[pins[second].end():])
