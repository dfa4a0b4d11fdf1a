#!/bin/bash
# Timer wrapper of the checks

# Run an OpenROAD script on the placement tool's timer
exec laypnr -threads "${THREADS:-4}" -no_splash -exit "$@"
