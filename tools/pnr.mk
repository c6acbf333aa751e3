# the router runs each layout stage script and exits
PNR_CMD ?= laypnr -threads $(or $(THREADS),4) -exit
