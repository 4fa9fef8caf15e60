import re
import sys

source, strip, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
text = open(source).read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
if not size:
    sys.exit(f"{source}: no SIZE")
width, height = size.groups()
head, separator, obstructions = text.partition("\n  OBS\n")
if not separator:
    sys.exit(f"{source}: no obstructions")
body, end, tail = obstructions.partition("\n  END\n")


def outline(match):
    layer = match.group(1)
    top = f"{strip:.3f}" if layer == "M5" else height
    return f"LAYER {layer} ;\n     RECT  0 0 {width} {top} ;"


layers = re.findall(r"LAYER (\S+) ;", body)
if "M5" not in layers:
    sys.exit(f"{source}: no M5 obstruction")
body = re.sub(r"LAYER (\S+) ;(\s+RECT[^;]*;)+", outline, body)
open(target, "w").write(head + separator + body + end + tail)
print(f"{target}: {len(layers)} obstruction layers, M5 up to {strip:.3f} of {height} um")
