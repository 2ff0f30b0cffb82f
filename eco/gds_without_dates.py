"""Write a GDS again without the creation and modification dates, so that its checksum follows the layout alone.

klayout -b -r eco/gds_without_dates.py -rd in_gds=GDS -rd out_gds=GDS
"""
import pya

layout = pya.Layout()
layout.read(in_gds)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print(f"gds: {out_gds} written without dates, {layout.cells()} cells")
