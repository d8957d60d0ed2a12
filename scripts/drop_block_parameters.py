# ============================================================================
# drop_block_parameters.py : remove default parameters from block instances
# ============================================================================
import re
import sys

block = sys.argv[1]
text = sys.stdin.read()
pattern = re.compile(rf"{block} #\(\s*(\.\w+\([^)]*\)\s*,?\s*)+\) ")
text, count = pattern.subn(f"{block} ", text)
if count == 0:
    sys.exit(f"no parameterized instance of {block} found")
sys.stdout.write(text)
