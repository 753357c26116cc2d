import re
import sys

netlist, output, top, *ports = sys.argv[1:]
text = open(netlist).read()

for port in ports:
    module = re.search(rf'\bmodule\s+{top}\s*\((.*?)\);', text, re.S)
    if not module:
        sys.exit(f'{netlist}: no module {top}')
    names = [name.strip() for name in module.group(1).split(',')]
    if port not in names:
        sys.exit(f'{netlist}: the module {top} has no port {port}')
    header = ', '.join(name for name in names if name != port)
    text = text[:module.start(1)] + header + text[module.end(1):]
    text, count = re.subn(rf'^(\s*)output(\s*\[[^\]]*\])?\s+{port}\s*;', rf'\1wire\2 {port};', text, flags=re.M)
    if count != 1:
        sys.exit(f'{netlist}: {count} declarations of the output {port}')

open(output, 'w').write(text)
