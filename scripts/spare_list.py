# ==============================================================================
# spare_list.py
# Reader of the list of spares in use
# ==============================================================================

import re
from collections import namedtuple

Row = namedtuple("Row", "line instance pin net reference")

SPARE_CELL = re.compile(r"^spare_g(\d{2})_([a-z0-9]+)_(\d+)$")


# Rows are INSTANCE PIN NET, or INSTANCE PIN @INSTANCE/PIN where the pin
# must share the net of another pin. Returns the rows and one message for
# every line that does not parse.
def read(path):
    rows = []
    errors = []
    seen = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) != 3:
                errors.append(f"{where}: {len(fields)} fields, not INSTANCE PIN NET: {text.strip()}")
                continue
            instance, pin, net = fields
            if not SPARE_CELL.match(instance):
                errors.append(f"{where}: {instance} is not named spare_gNN_KIND_I")
                continue
            reference = None
            if net.startswith("@"):
                owner, _, reference_pin = net[1:].rpartition("/")
                if not owner or not reference_pin:
                    errors.append(f"{where}: {net} is not @INSTANCE/PIN")
                    continue
                reference = (owner, reference_pin)
                net = None
            if (instance, pin) in seen:
                errors.append(f"{where}: {instance}/{pin} listed again, first at line {seen[instance, pin]}")
                continue
            seen[instance, pin] = number
            rows.append(Row(number, instance, pin, net, reference))
    return rows, errors


def target(row):
    return f"@{row.reference[0]}/{row.reference[1]}" if row.reference else row.net
