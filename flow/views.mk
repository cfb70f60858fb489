# -----------------------------------------------------------------------------
# views.mk : hand-off views of a given final database
# -----------------------------------------------------------------------------
# make -f flow/views.mk handoff check-views FINAL_DIR=... FINAL_DB=...
# FINAL_GDS=... HANDOFF_DIR=..., for a database that another stage built: no
# rule here makes the database, so make takes it as it is.
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

include flow/settings.mk

DESIGN_JSON ?= design.json
BUILD       ?= build
DESIGN_TOP  := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

ifndef FINAL_DB
$(error FINAL_DB, FINAL_DIR, FINAL_GDS and HANDOFF_DIR must be given)
endif

export

include flow/handoff.mk
