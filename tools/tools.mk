# SYNTHESIS
# The script reads its inputs from the environment that the Makefile exports.
SYNTH_RUN = gatesyn tools/synth.tcl

# LAYOUT
# The flow's stage scripts keep to OpenROAD commands; the layout tool runs each one and exits.
LAYOUT_RUN = laypnr -exit

# PICTURE
# The layout tool draws no picture, so OpenROAD's GUI renders the placed DEF off screen.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit
IMAGE_SHRINK = convert
