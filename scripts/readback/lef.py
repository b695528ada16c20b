import re
from collections import OrderedDict


def read_macro(path):
    """Size, origin and pin shapes of the first MACRO in a LEF file."""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": OrderedDict()}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO" and macro["name"] is None:
                macro["name"] = words[1]
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER" and pin is not None and not in_obs:
                layer = words[1]
            elif key == "RECT" and pin is not None and not in_obs:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, x0, y0, x1, y1))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    break
            elif key == "END" and in_obs:
                in_obs = False
    return macro


def buses(macro):
    """Signal pins grouped into buses: name -> (direction, width or None)."""
    result = OrderedDict()
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            width = result.get(base, (pin["direction"], 0))[1]
            result[base] = (pin["direction"], max(width, index + 1))
        else:
            result[name] = (pin["direction"], None)
    return result
