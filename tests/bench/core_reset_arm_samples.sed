# Arms the samples again before the full run that follows the HALT and START
# written during a core reset, whose core reset dropped them
/after a HALT and a START written during a core reset/,/arm_results();/ s/^\( *\)arm_results();/\1arm_samples();\n\1arm_results();/
