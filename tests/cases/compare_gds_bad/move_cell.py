import sys

import klayout.db as db

# moves the first NAND2 of the top cell east by one placement site (54 nm)
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("NAND2x1"):
        instance.transform(db.Trans(int(round(0.054 / layout.dbu)), 0))
        print(f"moved {layout.cell(instance.cell_index).name} to {instance.trans}")
        break
else:
    sys.exit("no NAND2x1 in the top cell")
layout.write(sys.argv[2])
