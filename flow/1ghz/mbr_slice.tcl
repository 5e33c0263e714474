# the 1.0 GHz grade of the slice, over the settings of the 0.9 GHz grade
