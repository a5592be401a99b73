# Saltator-MXS reference model
