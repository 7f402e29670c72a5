# Place and route

# The router runs OpenROAD's commands from the flow's Tcl scripts, one
# session for each stage, and OpenROAD itself draws the pictures.
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad

# layout_run SCRIPT LOG THREADS
# The session exits with 1 on a Tcl error, so make stops at a failed stage.
layout_run = $(LAYOUT_TOOL) -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1

# picture_run SCRIPT LOG
picture_run = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1
