# Finishing settings

# Fill metal up to TopMetal1 in the database
# The rules file is given on the flow's command line, since the platform
# sets its own over any given here. TopMetal2 stays free in the database and
# the abstract for the top's straps over the partition.
export USE_FILL = 1
