#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_drc_markers.py  Kit DRC report with a marker in the core
# ------------------------------------------------------------------
#
# bad_drc_markers.py RUN_DIR BAD_RUN_DIR
# Copies the first report database that holds a marker and moves that
# marker to the middle of the die. The marker count must then fail.

import glob
import os
import re
import sys
import xml.etree.ElementTree as ET

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for database in sorted(glob.glob(os.path.join(source, "*.lyrdb"))):
    tree = ET.parse(database)
    items = tree.getroot().find("items")
    if items is None or not len(items):
        continue
    value = items[0].find("values")[0]
    value.text = re.sub(r"\(.*\)", "(1200,1200;1200,1201;1201,1201;1201,1200)", value.text)
    tree.write(os.path.join(target, os.path.basename(database)))
    print(f"bad_drc_markers: first marker of {os.path.basename(database)} moved to (1200, 1200)")
    break
else:
    sys.exit(f"no marker in {source}")
