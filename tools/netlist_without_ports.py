import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
with open(source) as handle:
    text = handle.read()

# PORT LIST
header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'{source}: no module {top}')
names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: {top} has no port {" ".join(missing)}')
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

# DECLARATIONS
for port in ports:
    pattern = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)'
    text, count = re.subn(pattern, r'\1wire\2', text, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: found {count} declarations of output {port}')

# Taps and other cells without a connection carry no logic and have no Liberty view.
text, dropped = re.subn(r'^\s*[\w$]+\s+(?:\\\S+ |[\w$]+)\s*\(\s*\);\n', '', text, flags=re.M)

with open(target, 'w') as handle:
    handle.write(text)
print(f'{target}: {len(ports)} outputs made internal, {dropped} instances without connections left out')
