# nsukka-skew trim change list
# Replay in an openroad session that holds the input database and its Liberty.

# The keep rule rolled the trim back: 7 clock pins past 0.150 ns of typical slew against 0
