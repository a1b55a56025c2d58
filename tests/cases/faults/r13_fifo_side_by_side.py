# deliberate test bug, planted by the fault check; never apply to the design
# R13: the upper keystream regfile is moved beside the lower one, 0.1 um from it, as the plan first
# drew them, so the placement check must fail the keystream FIFO's place
import re
import sys

path = (sys.argv[1] if len(sys.argv) > 1 else "build/flow") + "/ula_placed.def"
width = 8360
pattern = re.compile(r"- (u_keystream\.u_fifo\.u_macro_\w+) fakeregfile_128x64 \+ FIXED \( (\d+) (\d+) \) N ;")

text = open(path).read()
found = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in pattern.finditer(text)}
if len(found) != 2:
    sys.exit("fault: %d keystream regfiles found in %s" % (len(found), path))

# the lower one stays; the upper one goes to its east side at the same height
lower, upper = sorted(found, key=lambda name: found[name][1])
x = found[lower][0] + width + 100
y = found[lower][1]


def move(match):
    if match.group(1) != upper:
        return match.group(0)
    return "- %s fakeregfile_128x64 + FIXED ( %d %d ) N ;" % (upper, x, y)


open(path, "w").write(pattern.sub(move, text))
print("fault: %s moved to (%d %d)" % (upper, x, y))
