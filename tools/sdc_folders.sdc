# Constraint folders
