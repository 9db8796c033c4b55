# The back end of vsu_x4 runs the scripts of vsu on its own build folder,
# which layout.mk sets.
include flow/vsu/backend.mk
