# Euonymus-RIE reference model
