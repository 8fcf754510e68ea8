#!/bin/sh
# The place-and-route tool as the flow's OpenROAD, at the effort that a level's settings name
exec /usr/local/bin/laypnr ${LAYOUT_EFFORT:+-effort "$LAYOUT_EFFORT"} "$@"
