# trial vD with the grid's straps kept 2 um above the macro rows' top edges
include $(dir $(lastword $(MAKEFILE_LIST)))config_vD.mk

export MACRO_TOP_STRAP_HALO = 2
