SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk
include signoff/signoff.mk

.PHONY: help
help:
	@echo "make ci        checks run by continuous integration"
	@echo "make model     protocol models (rumur)"
	@echo "make place     synthesis to placement at every level"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
