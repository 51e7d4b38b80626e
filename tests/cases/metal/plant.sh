#!/bin/sh
# ==============================================================================
# plant.sh: one deliberate bug in the metal revision's patched copy
# ==============================================================================

# Usage: sh tests/cases/metal/plant.sh NAME, from the project's root. The
# copy is entered with -d, because patch will not write through the build
# folder's link.
set -e
patch -p1 -s -d build/metal/src < "tests/cases/metal/$1.patch"
