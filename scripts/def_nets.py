import re
import sys

# usage: def_nets.py FINAL.def NET... prints each net's routed length by layer and the places of its cells
text = open(sys.argv[1]).read()
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
places = {}
pattern = r'- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)'
for match in re.finditer(pattern, components):
    places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)

nets = text[text.index('\nNETS'):text.index('END NETS')]
for block in nets.split('\n    - ')[1:]:
    name = block.split(None, 1)[0]
    if name not in sys.argv[2:]:
        continue
    layers = {}
    # each ROUTED or NEW statement is one layer's run of points, '*' repeating the last coordinate
    for segment in re.split(r'\b(?:ROUTED|NEW)\b', block)[1:]:
        layer = segment.split()[0]
        last = None
        for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', segment):
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)) if last else (int(x), int(y))
            if last:
                layers[layer] = layers.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    total = sum(layers.values()) / 1000
    print(f"net {name}: {total:.1f} um, " + ", ".join(f"{layer} {length / 1000:.0f}" for layer, length in sorted(layers.items())))
    for instance, pin in re.findall(r'\( (\S+) (\S+) \)', block.split('+')[0]):
        if instance in places:
            master, x, y = places[instance]
            print(f"  {instance}/{pin} {master} at ({x:.1f}, {y:.1f})")
