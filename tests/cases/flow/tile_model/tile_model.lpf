# ============================================================================
# tile_model.lpf
# Pins of the tile model test designs
# ============================================================================

LOCATE COMP "clk" SITE "A19";
LOCATE COMP "a"   SITE "A18";
LOCATE COMP "b"   SITE "B18";
LOCATE COMP "q"   SITE "B19";
IOBUF PORT  "clk" IO_TYPE=LVCMOS33;
IOBUF PORT  "a"   IO_TYPE=LVCMOS33;
IOBUF PORT  "b"   IO_TYPE=LVCMOS33;
IOBUF PORT  "q"   IO_TYPE=LVCMOS33;
