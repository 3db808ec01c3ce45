import re
import sys

# drops every port of the VDD pin that has a shape on the given layer
path, layer = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index("  PIN VDD\n")
end = text.index("  END VDD\n", start)
pin = re.sub(r"    PORT\n(?:(?!    END\n).)*?LAYER " + layer + r" ;.*?    END\n", "", text[start:end], flags=re.S)
if pin == text[start:end]:
    sys.exit(f"no {layer} port in PIN VDD")
open(path, "w").write(text[:start] + pin + text[end:])
