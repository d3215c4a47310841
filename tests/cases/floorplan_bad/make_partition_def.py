"""Writes partition.def: a placed partition that misses every floorplan target.

One scan chain of 501 flops, whose middle hop runs through a hold delay
cell while the flop's output also feeds an inverter, a south-row SRAM at
R0 without a halo and a buffer on top of it, nbr_lo_in[0] on the north edge, scan_out[0] on
TopMetal1, and cells for about a tenth of the free core.
"""

SITE = 480
ROW = 3780
FLOPS = 501
FLOP_WIDTH = 12 * SITE

rows = [f"ROW ROW_{index} CoreSite 10080 {11340 + index * ROW} N DO 1600 BY 1 STEP 480 0 ;"
        for index in range(120)]

components = ["- u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 20160 11340 ) N ;",
              "- u_stray sg13g2_buf_1 + PLACED ( 100320 102060 ) N ;"]
per_row = 120
components += ["- hold_250 sg13g2_dlygate4sd3_1 + PLACED ( 200160 {} ) N ;".format(11340 + 60 * ROW),
               "- logic_250 sg13g2_inv_1 + PLACED ( 220320 {} ) N ;".format(11340 + 60 * ROW),
               "- logic_251 sg13g2_inv_1 + PLACED ( 240480 {} ) N ;".format(11340 + 60 * ROW)]
for flop in range(FLOPS):
    row = 70 + flop // per_row
    x = 10080 + (flop % per_row) * FLOP_WIDTH
    components.append(f"- flop_{flop} sg13g2_sdfrbpq_1 + PLACED ( {x} {11340 + row * ROW} ) N ;")

pins = [
    "- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL"
    " + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 400000 499500 ) N ;",
    "- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL"
    " + LAYER TopMetal1 ( -820 -1000 ) ( 820 1000 ) + PLACED ( 420000 499000 ) N ;",
    "- nbr_lo_in[0] + NET nbr_lo_in[0] + DIRECTION INPUT + USE SIGNAL"
    " + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 440000 499500 ) N ;",
    "- nbr_hi_out[0] + NET nbr_hi_out[0] + DIRECTION OUTPUT + USE SIGNAL"
    " + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 799500 300000 ) N ;",
]

nets = ["- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) ;"]
for flop in range(1, FLOPS):
    if flop == 250:
        nets.append("- chain_250 ( flop_249 Q ) ( hold_250 A ) ( logic_250 A ) ;")
        nets.append("- chain_250_held ( hold_250 X ) ( flop_250 SCD ) ;")
        nets.append("- logic_250_out ( logic_250 Y ) ( logic_251 A ) ;")
        continue
    nets.append(f"- chain_{flop} ( flop_{flop - 1} Q ) ( flop_{flop} SCD ) ;")
nets.append(f"- scan_out[0] ( flop_{FLOPS - 1} Q ) ( PIN scan_out[0] ) ;")
nets.append("- nbr_lo_in[0] ( PIN nbr_lo_in[0] ) ( u_stray A ) ;")
nets.append("- nbr_hi_out[0] ( u_stray X ) ( PIN nbr_hi_out[0] ) ;")

with open("partition.def", "w") as out:
    out.write("# Written by make_partition_def.py\n")
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tre_partition ;\n")
    out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 800000 500000 ) ;\n\n")
    out.write("\n".join(rows) + "\n\n")
    out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n\n")
    out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n\n")
    out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n\nEND DESIGN\n")
