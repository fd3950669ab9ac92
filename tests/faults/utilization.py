import re
import sys

# A copy of the floorplan script that sizes the core for 55% instead of the specification's 48%.
source, damaged = sys.argv[1:]
text, count = re.subn(r"^(\s*set\s+utilization\s+)[0-9.]+\s*$", r"\g<1>0.55", open(source).read(), flags=re.M)
if count != 1:
    sys.exit(f"{source} sets no utilization")
open(damaged, "w").write(text)
print("damaged: floorplan utilization set to 0.55")
